#!/bin/bash
set -uo pipefail

damage=0
if [ "${1:-}" = "--damage" ]; then
  damage=1
  shift
fi
design=${1:-build/bookcache/synth.v}
work=build/checks/reset_x/$(basename "$design" | tr . _)
if [ $damage = 1 ]; then
  work=build/checks/reset_x_damaged/$(basename "$design" | tr . _)
fi

cannot_run() {
  echo "reset X check cannot run: $1" >&2
  exit 2
}

[ -f "$design" ] || cannot_run "no netlist or database $design"
for model in sim/fakeram_256x128.sv sim/fakeram7_256x256.sv tests/reset_x_tb.sv; do
  [ -f "$model" ] || cannot_run "no $model"
done
source scripts/netlist_setup.sh
prepare_netlist "$design"

# the damaged copy has the upd_ready flop and one free map flop cut open
if [ $damage = 1 ]; then
  python3 scripts/netlist_flops.py damage "$netlist" "$work/damaged.v" || cannot_run "damaging a copy"
  netlist=$work/damaged.v
fi
python3 scripts/netlist_flops.py probes "$netlist" "$work/probes.svh" || cannot_run "flops not found"

# Icarus rejects the models' ifnone edge paths under -gspecify, so their
# specify blocks are left out. Their delays are zero anyway.
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb -I "$work" \
  tests/reset_x_tb.sv "$netlist" "$work/cells.v" sim/fakeram_256x128.sv sim/fakeram7_256x256.sv \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; cannot_run "compile failed, see $work/compile.log"; }

vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1
grep -v "\$finish called" "$work/sim.log" | tail -30

result=2
if grep -q "^RESET X PASS" "$work/sim.log"; then
  result=0
elif grep -q "^RESET X FAIL" "$work/sim.log"; then
  result=1
fi

if [ $damage = 1 ]; then
  if [ $result = 1 ]; then
    echo "reset X check failed the damaged copy, as it must"
    exit 0
  fi
  echo "reset X check did not fail the damaged copy"
  exit 1
fi
if [ $result = 2 ]; then
  cannot_run "the simulation gave no verdict, see $work/sim.log"
fi
exit $result
