#!/bin/bash
# usage: run.sh WORK_DIR TOP TOP_SOURCE SOURCE...
set -uo pipefail
work=$1
top=$2
top_source=$3
shift 3
here=$(dirname "$0")
rm -rf "$work"
mkdir -p "$work/src"

tclsh "$here/harness.tcl" "$top_source" "$top" "$work/ports.svh" || exit 1

# icarus 13 drops an unpacked array from an always_comb's sensitivity when it
# is read through a size cast (x[3'(j)]), and the stale result reads as
# X. copies of the SystemVerilog sources index such reads, right of an equals
# sign, directly. this can only add X, where the index would have wrapped.
sources=()
for source in "$@"; do
  test -f "$source" || { echo "FAIL four_state: cannot read $source"; exit 1; }
  if [[ $source == *.sv ]]; then
    copy=$work/src/$(basename "$source")
    sed -E "s/(=[^;]*)\[[0-9]+'\(([A-Za-z_][A-Za-z_0-9]*)\)\]/\1[\2]/" "$source" > "$copy"
    sources+=("$copy")
  else
    sources+=("$source")
  fi
done

# taps and fill cells of a netlist from layout have no function and no model
for cell in $(grep -ohE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+' "$top_source" | sort -u); do
  echo "module $cell; endmodule"
done > "$work/physical_cells.v"

iverilog -g2012 -I "$work" -o "$work/sim.vvp" -s four_state_tb "$here/four_state_tb.sv" "${sources[@]}" "$work/physical_cells.v" \
  > "$work/compile.log" 2>&1
if [ $? -ne 0 ] || grep -q "error" "$work/compile.log"; then
  grep -i "error" "$work/compile.log" | head -5
  echo "FAIL four_state: Icarus refused the sources, see $work/compile.log"
  exit 1
fi

timeout 1200 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^four_state: [0-9]* edges" "$work/sim.log"; then
  echo "FAIL four_state: the simulation stopped early (exit $status)"
  exit 1
fi
! grep -q "^FAIL" "$work/sim.log"
