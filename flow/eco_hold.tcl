source flow/load.tcl

# hold at one corner, in a session with that corner alone as sign-off times
# it. with SS loaded as well, clk_axi took the slow corner's latency up to
# its gate and the axi read-data registers showed 74 ps of hold miss where
# sign-off found 42 ps of slack. flow/eco.tcl runs a session for each corner
# of ECO_HOLD_CORNERS, each on the database of the one before.
set corner $::env(HOLD_CORNER)
set label [string tolower $corner]
if {$corner ni {FF SS TT}} {
  error "eco hold: HOLD_CORNER is $corner, not FF, SS or TT"
}
read_views
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_SS)] {
  read_liberty $lib
}
read_db $results/$::env(HOLD_INPUT).odb
source flow/corners.tcl
source flow/hold.tcl

# the extracted wires are read before the constraints, as sign-off reads
# them, since the port budgets count from the register nearest the mean
# clock arrival, which the constraints pick when they are read. read before
# the wires, they picked another register, and on the second pass of
# release 1.2 the flow read the rn_free_preg[7] port path 18.4 ps worse at
# SS than sign-off, and this repair put a ninth BUFx2 on the axi_clk_en
# path, which sign-off then read at -2.4 ps of setup at SS and +30.5 ps of
# hold at FF. with the wires first, on the same routed database, this
# session read that path's hold at FF at +20.6 ps before any repair, over
# the margin, and the repair left the path alone. the placement
# estimate then serves nets that the repair makes, and every other net takes
# its extracted wires again.
read_spef $results/5_3_eco_input.spef
read_built_constraints
set_dont_use $::env(SYNTH_DONT_USE)
set_wire_parasitics
estimate_parasitics -placement
read_spef $results/5_3_eco_input.spef
set block [ord::get_db_block]

set margin $::env(ECO_HOLD_MARGIN)
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::teeFileBegin $reports/5_3_eco_hold_before_$label.txt
puts [format "%-24s %10.1f" "hold wns $label" $worst_before]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
utl::teeFileEnd

set inserted 0
if {$worst_before < $margin} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  global_route -start_incremental

  # every placed cell is held while the new buffers are legalized, so that
  # only they take new places and no other wire is touched
  set held {}
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  repair_hold_cells $margin
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
}
set worst_after [sta::time_sta_ui [sta::worst_slack_cmd min]]

# the nets of each new buffer, which flow/eco_route.tcl routes
set touched [dict create]
foreach inst [$block getInsts] {
  if {$worst_before >= $margin || [dict exists $before [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] isSequential] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    error "the hold repair added [$inst getName], which is not a buffer"
  }
  incr inserted
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set fd [open $results/5_3_eco_hold_nets_$label.txt w]
foreach name [dict keys $touched] {
  puts $fd $name
}
close $fd

utl::teeFileBegin $reports/5_3_eco_hold_$label.txt
puts [format "%-24s %10.1f" "hold margin" $margin]
puts [format "%-24s %10.1f" "hold wns $label before" $worst_before]
puts [format "%-24s %10.1f" "hold wns $label after" $worst_after]
puts [format "%-24s %10d" "hold buffers" $inserted]
puts [format "%-24s %10d" "nets of the buffers" [dict size $touched]]
puts [format "%-24s %10.1f" "axi_clk_en hold $label" [get_property [phase_data_pin] slack_min]]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
utl::teeFileEnd

write_checkpoint 5_3_eco_hold_$label
