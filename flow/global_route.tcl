source flow/load.tcl
source flow/corners.tcl
source flow/hold.tcl
source flow/clock_wires.tcl

read_views
read_corner_views
read_db $results/4_cts.odb
read_built_constraints
set_wire_parasitics
set_clock_wire_rc
set_dont_use $::env(SYNTH_DONT_USE)

# layers
# signals use M2 to M7. the clock stays off M2 and M3, whose resistance is
# about twice that of M5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a run with overflow still writes its congestion map and picture before it
# stops, so that the next adjustment can be read from them.
proc route_congestion {report} {
  file delete -force $report
  global_route -congestion_report_file $report -allow_congestion -verbose
}

proc congestion_picture {name} {
  gui::set_heatmap Routing rebuild
  set options [list -display_option {Misc/Instances/names false} -display_option {{Heat Maps/Routing Congestion} true}]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
  save_image -width 800 {*}$options $::env(REPORTS_DIR)/$name.png
}

proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set fd [open $report]
  set count [regexp -all -line {^violation type:} [read $fd]]
  close $fd
  return $count
}

set congestion $reports/5_1_grt_congestion.rpt
route_congestion $congestion
congestion_picture 5_1_grt_congestion
if {[overflow_count $congestion] > 0} {
  write_db $results/5_1_grt_congested.odb
  error "global route overflows in [overflow_count $congestion] places, see $congestion"
}

# repair on global route parasitics
estimate_parasitics -global_routing
utl::teeFileBegin $reports/5_1_grt_before_repair.txt
report_corner_slack
utl::teeFileEnd

# the first routed run, repaired without margins, broke the 320 ps slew limit
# at 107 pins once extracted (up to 381 ps at SS). on the routed database of
# 29b54f0 the extracted slew of the pins over 200 ps was on average 1.08 and
# at most 1.51 times the figure here.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose

# the setup repair sizes up loads after the slew repair. on the routed
# database of 29b54f0 two placement buffers that it left at 280 ps here came
# to 346 ps once extracted, so slew is repaired again before hold.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_hold_both_corners -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
global_connect
if {[overflow_count $congestion] > 0} {
  write_db $results/5_1_grt_congested.odb
  error "global route overflows after repair in [overflow_count $congestion] places, see $congestion"
}

# antennas
# the reduced ASAP7 technology has no antenna rules and the library no diode,
# so there is nothing to repair. the check runs to show it.
check_antennas -report_file $reports/5_1_grt_antennas.txt

# reports
estimate_parasitics -global_routing
utl::teeFileBegin $reports/5_1_grt.txt
report_design_area
report_corner_slack
report_clock_skew -setup -digits 1
report_checks -path_delay max -scenes ss -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes ff -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1
utl::teeFileEnd

# axi_clk_en path
# the port path with the narrowest window: a run that reads it under
# PHASE_SETUP_MIN at SS here is not routed.
set phase_pin [phase_data_pin]
set phase_setup [get_property $phase_pin slack_max]
utl::teeFileBegin $reports/5_1_grt_phase.txt
puts [format "%-24s %10.1f" "axi_clk_en setup ss" $phase_setup]
report_checks -from [get_ports axi_clk_en] -path_delay max -scenes ss -format full_clock_expanded -digits 1
report_checks -from [get_ports axi_clk_en] -path_delay min -scenes ff -format full_clock_expanded -digits 1
utl::teeFileEnd
if {$phase_setup < $::env(PHASE_SETUP_MIN)} {
  write_db $results/5_1_grt_phase_short.odb
  error [format "axi_clk_en reads %.1f ps of setup at SS, under %s ps, see %s" $phase_setup $::env(PHASE_SETUP_MIN) $reports/5_1_grt_phase.txt]
}

write_checkpoint 5_1_grt
repair_hold_axi_at_ff 5_1_grt
