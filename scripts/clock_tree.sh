#!/bin/bash
set -uo pipefail

damage=0
if [ "${1:-}" = "--damage" ]; then
  damage=1
  shift
fi
database=${1:-build/bookcache/cts.odb}
slow_spef=${2:-}
fast_spef=${3:-}
work=build/checks/clock_tree
if [ $damage = 1 ]; then
  work=build/checks/clock_tree_damaged
fi

cannot_run() {
  echo "clock tree check cannot run: $1" >&2
  exit 2
}

[ -f "$database" ] || cannot_run "no database $database"
[ -f flow/bookcache.sdc ] || cannot_run "no flow/bookcache.sdc"
if [ -n "$slow_spef$fast_spef" ]; then
  [ -f "$slow_spef" ] && [ -f "$fast_spef" ] || cannot_run "give both a slow and a fast SPEF"
fi
rm -rf "$work"
mkdir -p "$work"

result=0
for corner in slow fast; do
  spef=$slow_spef
  [ $corner = fast ] && spef=$fast_spef
  CLOCK_DB=$database CLOCK_CORNER=$corner CLOCK_SPEF=$spef CLOCK_DAMAGE=$damage \
  CLOCK_REPORT=$work/${corner}_sinks.tsv \
    openroad -exit -no_init -no_splash -threads 2 scripts/clock_tree.tcl > "$work/$corner.log" 2>&1
  status=$?
  grep -E "^(damaged copy|corner|flops|macros|clock gates|insertion|without derates|report_clock_latency|[0-9. ]+(latency|skew)|FAIL|CLOCK TREE)" "$work/$corner.log"
  if [ $status = 1 ] && grep -q "^CLOCK TREE FAIL" "$work/$corner.log"; then
    result=1
  elif [ $status != 0 ] || ! grep -q "^CLOCK TREE PASS" "$work/$corner.log"; then
    tail -5 "$work/$corner.log"
    cannot_run "openroad stopped at the $corner corner, see $work/$corner.log"
  fi
done

if [ $damage = 1 ]; then
  if [ $result = 1 ]; then
    echo "clock tree check failed the damaged copy, as it must"
    exit 0
  fi
  echo "clock tree check did not fail the damaged copy"
  exit 1
fi
exit $result
