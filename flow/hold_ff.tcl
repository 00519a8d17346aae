source flow/load.tcl

# hold at FF for the registers of clk_axi, in a session with that corner
# alone. the tree and global-route sessions load SS and FF together, where
# clk_axi takes the slow corner's latency up to its gate, so they leave those
# registers out of their hold repair (see flow/corners.tcl).
set stage $::env(HOLD_STAGE)
read_views
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] {
  read_liberty $lib
}
read_db $results/$stage.odb
source flow/corners.tcl
source flow/hold.tcl
source flow/clock_wires.tcl
read_built_constraints
set_dont_use $::env(SYNTH_DONT_USE)
set_wire_parasitics
set_clock_wire_rc
set block [ord::get_db_block]

if {$stage eq "5_1_grt"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}

set cells_before [llength [$block getInsts]]
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
repair_hold_cells $::env(HOLD_MARGIN)
detailed_placement
if {$stage eq "5_1_grt"} {
  set congestion $reports/${stage}_hold_congestion.rpt
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion
  if {[file exists $congestion]} {
    set fd [open $congestion]
    set overflow [regexp -all -line {^violation type:} [read $fd]]
    close $fd
    if {$overflow > 0} {
      error "global route overflows after the hold repair at FF in $overflow places, see $congestion"
    }
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
check_placement -verbose
global_connect

utl::teeFileBegin $reports/${stage}_hold_ff.txt
puts [format "%-24s %10.1f" "hold wns ff before" $worst_before]
puts [format "%-24s %10d" "hold buffers" [expr {[llength [$block getInsts]] - $cells_before}]]
puts [format "%-24s %10.1f" "hold wns ff" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
utl::teeFileEnd

write_checkpoint $stage
