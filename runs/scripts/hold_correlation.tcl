# hold at FF on one database, endpoint by endpoint, for the comparison of the
# global-route estimate with the routed extraction. one corner in the session,
# as sign-off reads it. run from the project's root on a finished build:
#   HOLD_STAGE=grt HOLD_OUT=grt.tsv make openroad SCRIPT=runs/scripts/hold_correlation.tcl NUM_THREADS=4
#   HOLD_STAGE=route HOLD_OUT=route.tsv make openroad SCRIPT=runs/scripts/hold_correlation.tcl NUM_THREADS=4
# grt: 5_1_grt.odb routed globally again as the flow does, with its parasitic
# estimate. route: 5_2_route.odb with the eco stage's input extraction.
# writes endpoint, hold slack, capture clock delay (late), launch clock
# latency and data arrival (early), in ps, and the startpoint, for every
# endpoint under 40 ps of hold slack.
source flow/load.tcl
read_views
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] {
  read_liberty $lib
}
set stage $::env(HOLD_STAGE)
if {$stage eq "grt"} {
  read_db $results/5_1_grt.odb
} elseif {$stage eq "route"} {
  read_db $results/5_2_route.odb
} else {
  error "HOLD_STAGE must be grt or route, not $stage"
}
# parasitics before the constraints, as sign-off reads them, since the port
# budgets count from the register that the constraints find nearest the
# mean clock arrival when they are read
if {$stage eq "grt"} {
  set_wire_parasitics
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef $results/5_3_eco_input.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set out [open $::env(HOLD_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 40] {
  set endpoint [get_full_name [$path pin]]
  set slack [sta::time_sta_ui [$path slack]]
  set capture [sta::time_sta_ui [$path target_clk_delay]]
  set launch [sta::time_sta_ui [$path source_clk_latency]]
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  set startpoint [get_full_name [get_property $path startpoint]]
  puts $out [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%s" $endpoint $slack $capture $launch $arrival $startpoint]
  incr count
}
close $out
puts "$count endpoints under 40 ps of hold slack at FF"
if {$count == 0} {
  error "no endpoint found"
}
