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

# axi_clk_en path
# its hold cells are swapped to SLVT one at a time, from the register back,
# wherever hold at the register stays at the margin and setup gains. a swap
# drops the parasitics of the cell's nets, so they are estimated again after
# each. with
# both corners loaded the tree stage's first run put six BUFx2 on the path,
# each about 22 ps at SS and 10 ps at FF, and read 9.7 ps of setup at SS
# and 15.5 ps of hold at FF at global route.
proc phase_data_pin {} {
  set pin [get_pins -quiet -of_objects [get_cells u_clock_reset.axi_phase_q*] -filter "direction == input && name == D"]
  if {[llength $pin] != 1} {
    error "found [llength $pin] data pins of the axi phase register"
  }
  return $pin
}

proc swap_phase_hold_cells {margin parasitics} {
  set pin [phase_data_pin]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set cells {}
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $cells] > 32} {
      error "the axi_clk_en path does not reach its port"
    }
    if {[string match hold* [$driver getName]]} {
      lappend cells $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  set swaps 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} fast_name]} {
      continue
    }
    set setup_before [get_property $pin slack_max]
    $inst swapMaster [[ord::get_db] findMaster $fast_name]
    estimate_parasitics $parasitics
    if {[get_property $pin slack_min] < $margin || [get_property $pin slack_max] <= $setup_before} {
      $inst swapMaster $master
      estimate_parasitics $parasitics
    } else {
      incr swaps
    }
  }
  puts [format "axi_clk_en path: %d of %d hold cells swapped to SLVT, setup %.1f ps, hold %.1f ps" \
    $swaps [llength $cells] [get_property $pin slack_max] [get_property $pin slack_min]]
}

# hold repair with both corners loaded, and without the registers of clk_axi,
# whose latency up to its gate then comes from SS at FF as well. in the
# closure run that took 1,315 hold cells onto the paths into the 82 clk_axi
# registers. flow/hold_ff.tcl repairs them afterwards with FF alone.
proc repair_hold_both_corners {parasitics} {
  set axi_registers [all_registers -clock clk_axi]
  set_false_path -hold -to $axi_registers
  repair_hold_cells $::env(HOLD_MARGIN)
  unset_path_exceptions -hold -to $axi_registers
  swap_phase_hold_cells $::env(HOLD_MARGIN) $parasitics
}

proc repair_hold_axi_at_ff {stage} {
  set ::env(HOLD_STAGE) $stage
  exec [info nameofexecutable] -no_splash -no_init -exit -threads $::env(NUM_THREADS) flow/hold_ff.tcl >@ stdout 2>@ stderr
}
