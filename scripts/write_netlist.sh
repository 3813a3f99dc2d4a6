#!/bin/bash
set -euo pipefail

database=${1:?usage: write_netlist.sh DATABASE OUTPUT.v}
output=${2:?usage: write_netlist.sh DATABASE OUTPUT.v}
[ -f "$database" ] || { echo "no database $database" >&2; exit 2; }

mkdir -p "$(dirname "$output")"
script=$output.tcl
echo "read_db $database
write_verilog $output" > "$script"
openroad -exit -no_init -no_splash -threads 2 "$script" > "$output.log" 2>&1 \
  || { tail -5 "$output.log" >&2; exit 2; }
