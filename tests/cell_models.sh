#!/bin/bash
# usage: cell_models.sh OUTPUT FLAVOUR...
set -euo pipefail
output=$1
shift
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
files=$(ls $models/asap7sc7p5t_*_RVT_TT_*.v)
mkdir -p "$(dirname "$output")"
rm -f "$output.new"

# the platform ships models of the R flavour only, and the other flavours
# share their function, so renamed copies stand in for them. a flop's output
# gets 50 ps of delay, so that a flop behind clock buffers or a clock gate
# samples its neighbour's output from before the edge, whatever order the
# simulator takes the zero-delay events in.
for vt in "$@"; do
  cat $files | sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
    -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' >> "$output.new"
done
mv "$output.new" "$output"
