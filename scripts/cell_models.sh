#!/bin/bash
# Gate-level models of the ASAP7 cells in all three thresholds, from the kit's RVT models
set -euo pipefail
output=$1
kit=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell

# The kit ships RVT models only, so the L and SL cells are renamed copies (the UDPs are
# guarded and come in once). Sequential outputs get 10 ps of delay because the clock tree
# simulates with none, and a flop late in the tree would otherwise catch its neighbour's new value.
models=$(ls $kit/asap7sc7p5t_*_RVT_*.v)
test -n "$models"
for vt in R L SL; do
  sed -E "s/^(module \w+_ASAP7_75t_)R\b/\1$vt/
          s/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/" $models
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/" $kit/empty.v
done > $output.new
mv $output.new $output
