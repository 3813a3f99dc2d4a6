#!/bin/bash
# Paths from scan_en in shift mode at SS and FF, for the run records.
# Usage: scripts/scan_en_paths.sh DATABASE SLOW_SPEF FAST_SPEF SDC TABLE
# TABLE gets one line per pin that scan_en reaches, with the setup and hold
# slack (ps) of the path from scan_en at each corner, or "untimed". The
# summary goes to standard output. Sign-off judges these paths; this script
# only lists them.
set -uo pipefail

cannot_run() {
  echo "scan_en path report cannot run: $1" >&2
  exit 2
}

[ $# = 5 ] || cannot_run "give DATABASE SLOW_SPEF FAST_SPEF SDC TABLE"
database=$1
slow_spef=$2
fast_spef=$3
sdc=$4
table=$5
for file in "$database" "$slow_spef" "$fast_spef" "$sdc"; do
  [ -f "$file" ] || cannot_run "no file $file"
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for corner in slow fast; do
  spef=$slow_spef
  [ $corner = fast ] && spef=$fast_spef
  SCAN_EN_DB=$database SCAN_EN_CORNER=$corner SCAN_EN_SPEF=$spef SCAN_EN_SDC=$sdc \
  SCAN_EN_REPORT=$work/$corner.tsv \
    openroad -exit -no_init -no_splash -threads 2 scripts/scan_en_paths.tcl > "$work/$corner.log" 2>&1
  status=$?
  if [ $status != 0 ] || ! grep -q "^SCAN_EN PATHS WRITTEN" "$work/$corner.log"; then
    tail -5 "$work/$corner.log" >&2
    cannot_run "openroad stopped at the $corner corner"
  fi
  grep "^corner " "$work/$corner.log"
done

python3 - "$work/slow.tsv" "$work/fast.tsv" "$table" <<'EOF'
import csv
import sys

slow_file, fast_file, table_file = sys.argv[1:]


def read(path):
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if rows[0] != ["endpoint", "cell", "setup_ps", "hold_ps"]:
        sys.exit(f"unexpected header in {path}: {rows[0]}")
    return {row[0]: row[1:] for row in rows[1:]}


slow = read(slow_file)
fast = read(fast_file)
if set(slow) != set(fast):
    sys.exit("the two corners reach different pins from scan_en")
columns = ["setup_ss_ps", "hold_ss_ps", "setup_ff_ps", "hold_ff_ps"]
slacks = {pin: slow[pin][1:] + fast[pin][1:] for pin in slow}
with open(table_file, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["endpoint", "cell"] + columns)
    for pin in sorted(slow):
        writer.writerow([pin, slow[pin][0]] + slacks[pin])

# summary by the kind of cell
kinds = {}
for pin in slow:
    kind = "clock gate" if slow[pin][0].startswith("ICG") else "scan flop"
    kinds[kind] = kinds.get(kind, 0) + 1
print(f"{len(slow)} pins reached from scan_en: " +
      ", ".join(f"{count} {kind} SE pins" for kind, count in sorted(kinds.items())))
for index, column in enumerate(columns):
    values = [(row[index], pin) for pin, row in slacks.items()]
    timed = [(float(value), pin) for value, pin in values if value != "untimed"]
    untimed = len(values) - len(timed)
    if timed:
        worst, pin = min(timed)
        print(f"{column}: {len(timed)} timed, {untimed} untimed, "
              f"worst {worst:+.1f} ps at {pin}")
    else:
        print(f"{column}: 0 timed, {untimed} untimed")
EOF
