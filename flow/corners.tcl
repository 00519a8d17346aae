# setup is repaired at SS and hold at FF, with both corners in one session
proc read_corner_views {} {
  define_corners ss ff
  foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS_SS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] {
    read_liberty -corner ff $lib
  }
}

# setup at ss, hold at both corners, in ps
proc report_corner_slack {} {
  puts [format "%-24s %10.1f" "setup wns ss" [sta::time_sta_ui [sta::worst_slack_scene ss max]]]
  puts [format "%-24s %10.1f" "setup tns ss" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ss max]]]
  puts [format "%-24s %10.1f" "hold wns ss" [sta::time_sta_ui [sta::worst_slack_scene ss min]]]
  puts [format "%-24s %10.1f" "hold wns ff" [sta::time_sta_ui [sta::worst_slack_scene ff min]]]
  puts [format "%-24s %10.1f" "hold tns ff" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ff min]]]
}

# timing after the clock tree: budgets from the mean arrival, propagated
# clocks, and scan_en and scan_in free so that the scan links are timed
# and get hold repair. sign-off holds them by mode.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en scan_in*}]

  # scan_shift times scan_in and the axi inputs from the mean arrival of clk,
  # although the axi registers are clocked later, behind the axi gate. the
  # minimum of that budget is added here so that hold repair covers those
  # ports as well; sign-off found them 40 to 114 ps short without it.
  set shift_ports [get_ports -filter "direction == input && name != axi_rst_n" {scan_in* axi_*}]
  set_input_delay -add_delay {*}[at_mean_arrival clk] -min 0 $shift_ports
}
