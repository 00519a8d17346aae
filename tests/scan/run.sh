#!/bin/bash
# usage: run.sh WORK_DIR TOP NETLIST CHAIN_LIST MODEL...
set -uo pipefail
work=$1
top=$2
netlist=$3
chain_list=$4
shift 4
here=$(dirname "$0")
rm -rf "$work"
mkdir -p "$work"

tclsh "$here/harness.tcl" "$netlist" "$top" "$chain_list" "$work/scan_ports.svh" || exit 1

# taps and fill cells have no function and no model, so they get empty ones
for cell in $(grep -ohE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+' "$netlist" | sort -u); do
  echo "module $cell; endmodule"
done > "$work/physical_cells.v"

iverilog -g2012 -I "$work" -o "$work/sim.vvp" -s scan_tb "$here/scan_tb.sv" "$netlist" "$work/physical_cells.v" "$@" \
  > "$work/compile.log" 2>&1
if [ $? -ne 0 ] || grep -q "error" "$work/compile.log"; then
  grep -i "error" "$work/compile.log" | head -5
  echo "FAIL scan: Icarus refused the sources, see $work/compile.log"
  exit 1
fi

timeout 1800 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^scan: [0-9]* cycles" "$work/sim.log"; then
  echo "FAIL scan: the simulation stopped early (exit $status)"
  exit 1
fi
! grep -q "^FAIL" "$work/sim.log"
