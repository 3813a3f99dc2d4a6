#!/bin/bash
set -uo pipefail

damage=0
if [ "${1:-}" = "--damage" ]; then
  damage=1
  shift
fi
design=${1:-build/bookcache/placed.odb}
chains=${2:-build/bookcache/scan_chains.tsv}
work=build/checks/scan_shift/$(basename "$design" | tr . _)
if [ $damage = 1 ]; then
  work=build/checks/scan_shift_damaged/$(basename "$design" | tr . _)
fi

cannot_run() {
  echo "scan shift check cannot run: $1" >&2
  exit 2
}

[ -f "$design" ] || cannot_run "no database or netlist $design"
[ -f "$chains" ] || cannot_run "no chain list $chains"
for model in sim/fakeram_256x128.sv sim/fakeram7_256x256.sv tests/scan_shift_tb.sv; do
  [ -f "$model" ] || cannot_run "no $model"
done
source scripts/netlist_setup.sh
prepare_netlist "$design"

# chain lengths and inversions, one plusarg each
plusargs=()
while IFS=$'\t' read -r chain length inverting first last; do
  [ "$chain" = chain ] && continue
  plusargs+=("+length$chain=$length" "+invert$chain=$inverting")
done < "$chains"
[ ${#plusargs[@]} = 16 ] || cannot_run "$chains lists $(( ${#plusargs[@]} / 2 )) chains, not 8"

# the damaged copy loses the scan input of chain 3's last flop
if [ $damage = 1 ]; then
  last=$(awk -F'\t' '$1 == "3" { print $5 }' "$chains")
  python3 scripts/netlist_flops.py damage --cut "$last" SI "$netlist" "$work/damaged.v" \
    || cannot_run "damaging a copy"
  netlist=$work/damaged.v
fi

# Icarus rejects the models' ifnone edge paths under -gspecify, so their
# specify blocks are left out. Their delays are zero anyway.
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  tests/scan_shift_tb.sv "$netlist" "$work/cells.v" sim/fakeram_256x128.sv sim/fakeram7_256x256.sv \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; cannot_run "compile failed, see $work/compile.log"; }

vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1
grep -v "\$finish called" "$work/sim.log" | tail -30

result=2
if grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
  result=0
elif grep -q "^SCAN SHIFT FAIL" "$work/sim.log"; then
  result=1
fi

if [ $damage = 1 ]; then
  if [ $result = 1 ]; then
    echo "scan shift check failed the damaged copy, as it must"
    exit 0
  fi
  echo "scan shift check did not fail the damaged copy"
  exit 1
fi
if [ $result = 2 ]; then
  cannot_run "the simulation gave no verdict, see $work/sim.log"
fi
exit $result
