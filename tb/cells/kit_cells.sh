#!/usr/bin/env bash
# ==============================================================================
# kit_cells.sh  Kit cell models for LVT, RVT and SLVT
# ==============================================================================
set -eu

# The kit ships RVT models only. The other flavours share their function, so
# each is a copy with the module suffix changed. dff.v is left out, because
# it redefines the DFFHQN cells of the SEQ file.
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
output=$1
files=$(ls "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v)

: > "$output.new"
for flavour in R L SL; do
  for file in $files; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" >> "$output.new"
  done
done
mv "$output.new" "$output"
