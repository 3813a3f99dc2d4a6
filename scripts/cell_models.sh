#!/bin/bash
set -euo pipefail

output=${1:?usage: cell_models.sh OUTPUT.v}
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v
        asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v
        asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
for model in "${models[@]}"; do
  if [ ! -f "$source_dir/$model" ]; then
    echo "missing cell model $source_dir/$model" >&2
    exit 2
  fi
done

mkdir -p "$(dirname "$output")"
temporary=$(mktemp "$output.XXXX")
for flavour in R L SL; do
  for model in "${models[@]}"; do
    # Flop and latch outputs get 10 ps so that a flop behind a clock gate or a
    # zero-delay clock tree still samples the old data of its neighbours.
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
        "$source_dir/$model" >> "$temporary"
  done
  # physical cells that the kit models leave out
  for cell in DECAPx2b TAPCELL_WITH_FILLER; do
    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $cell $flavour >> "$temporary"
  done
done
mv "$temporary" "$output"
