# hold repair
# delay cells first, for every path but the axi_clk_en input, then the flow's
# buffer for what they leave (the repair takes one cell for a whole run and
# does not insert where the setup margin would break), then the axi_clk_en
# path with BUFx2 of the first flavour alone. that path has the narrowest
# window between setup at SS and hold at FF, and a delay cell costs 2.0 to
# 2.2 ps at SS for each ps that it gives at FF, against 1.7 to 1.9 for BUFx2.
proc repair_hold_cells {margin} {
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  set phase_input [get_ports axi_clk_en]
  set_false_path -hold -from $phase_input
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $::env(SYNTH_DONT_USE)
  repair_timing -hold -hold_margin $margin -verbose
  unset_path_exceptions -hold -from $phase_input

  set buffers [get_lib_cells {*/BUF* */HB*}]
  set_dont_use $buffers
  unset_dont_use [get_lib_cells */$::env(HOLD_PHASE_BUFFER)]
  repair_timing -hold -hold_margin $margin -verbose
  unset_dont_use $buffers
  set_dont_use $::env(SYNTH_DONT_USE)
}

# hold repair with both corners loaded, and without the registers of clk_axi,
# whose latency up to its gate then comes from SS at FF as well. in the
# closure run that took 1,315 hold cells onto the paths into the 82 clk_axi
# registers. flow/hold_ff.tcl repairs them afterwards with FF alone.
proc repair_hold_both_corners {} {
  set axi_registers [all_registers -clock clk_axi]
  set_false_path -hold -to $axi_registers
  repair_hold_cells $::env(HOLD_MARGIN)
  unset_path_exceptions -hold -to $axi_registers
}

proc repair_hold_axi_at_ff {stage} {
  set ::env(HOLD_STAGE) $stage
  exec [info nameofexecutable] -no_splash -no_init -exit -threads $::env(NUM_THREADS) flow/hold_ff.tcl >@ stdout 2>@ stderr
}
