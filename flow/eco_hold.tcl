source flow/load.tcl

# hold at FF, in a session with that corner alone as sign-off times it. with
# SS loaded as well, clk_axi took the slow corner's latency up to its gate
# and the axi read-data registers showed 74 ps of hold miss where sign-off
# found 42 ps of slack.
read_views
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] {
  read_liberty $lib
}
read_db $results/5_3_eco_swapped.odb
source flow/corners.tcl
read_built_constraints
set_dont_use $::env(SYNTH_DONT_USE)
set_wire_parasitics
estimate_parasitics -placement
read_spef $results/5_3_eco_input.spef
set block [ord::get_db_block]

set margin $::env(ECO_HOLD_MARGIN)
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::teeFileBegin $reports/5_3_eco_hold_before.txt
puts [format "%-24s %10.1f" "hold wns ff" $worst_before]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
utl::teeFileEnd

set worst_after $worst_before
set inserted 0
set rerouted 0
set route none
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
  repair_timing -hold -hold_margin $margin -verbose
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # the nets of each new buffer lose their wires and are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] isSequential] || ![regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]} {
      error "the hold repair added [$inst getName], which is not a buffer"
    }
    incr inserted
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }

  # the router rips up wires around the new cells, and a pin of a net that
  # it did not expect to route then has no access point (DRT-1231, seen on
  # scan-enable pins near the buffers). the signal nets of every cell
  # within a few microns of a new buffer are routed again as well.
  set reach [dbu $::env(ECO_REROUTE_REACH)]
  set bucket [dbu 10]
  set areas [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set box [$inst getBBox]
      set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      lassign $area x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          dict lappend areas $bx,$by $area
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bucket}],[expr {([$box yMin] + [$box yMax]) / 2 / $bucket}]
    if {![dict exists $areas $key]} {
      continue
    }
    set near 0
    foreach area [dict get $areas $key] {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rerouted [dict size $touched]
  global_route -end_incremental
  set worst_after [sta::time_sta_ui [sta::worst_slack_cmd min]]

  set started [clock seconds]
  set failed [catch {detailed_route -output_drc $reports/5_3_eco_route_drc.rpt -verbose 1} message]
  set incremental_minutes [expr {([clock seconds] - $started) / 60.0}]
  if {$failed} {
    set incremental_result $message
    puts "eco: incremental route stopped: $message"
  } else {
    set violations [detailed_route_num_drvs]
    set incremental_result [expr {$violations == 0 ? "clean" : "$violations violations"}]
  }

  # full route on the guides
  # the incremental router can stop on a pin whose access points are all
  # covered by wires that it keeps (DRT-1231), and taking the wires off that
  # pin's net as well only moved the fault. every signal net then loses its
  # wires and is routed again on this session's guides. clock nets keep
  # theirs, so that the routed tree that the clock trim measured stays.
  if {$failed || $violations > 0} {
    set route full
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: wires of $cleared signal nets removed, routing every one again"
    write_db $results/5_3_eco_unrouted.odb

    # the router keeps its own copy of the design between calls, and a full
    # route in this session kept the markers of the stopped try to its last
    # iteration (623 on run 3's database), so it runs in a session of its own
    set full_route {
      source flow/load.tcl
      read_views
      read_db $results/5_3_eco_unrouted.odb
      set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
      detailed_route -output_drc $reports/5_3_eco_full_route_drc.rpt -verbose 1
      if {[detailed_route_num_drvs] > 0} {
        write_db $results/5_3_eco_violations.odb
        error "the full route left [detailed_route_num_drvs] violations"
      }
      if {![design_is_routed -verbose]} {
        error "the full route left nets unrouted"
      }
      write_checkpoint 5_3_eco
    }
    file delete $reports/5_3_eco_full_route_drc.rpt
    set started [clock seconds]
    set failed [catch {exec [info nameofexecutable] -no_splash -no_init -exit -threads $::env(NUM_THREADS) \
      /dev/stdin << $full_route >@ stdout 2>@ stderr}]
    set full_minutes [expr {([clock seconds] - $started) / 60.0}]
    set full_result stopped
    if {[file exists $reports/5_3_eco_full_route_drc.rpt]} {
      set fd [open $reports/5_3_eco_full_route_drc.rpt]
      set full_result "[regexp -all -line {^violation type:} [read $fd]] violations"
      close $fd
    }
  } else {
    set route incremental
  }
}

# the full route checks its own nets and writes its own checkpoint
set unrouted 0
if {$route ne "full"} {
  set unrouted [expr {![design_is_routed -verbose]}]
}
set fd [open $reports/5_3_eco_hold.txt w]
puts $fd [format "%-24s %10.1f" "hold wns ff before" $worst_before]
puts $fd [format "%-24s %10.1f" "hold wns ff after" $worst_after]
puts $fd [format "%-24s %10d" "hold buffers" $inserted]
puts $fd [format "%-24s %10d" "nets routed again" $rerouted]
puts $fd [format "%-24s %10s" "route" $route]
if {$route ne "none"} {
  puts $fd [format "%-24s %10s" "incremental route" $incremental_result]
  puts $fd [format "%-24s %10.1f" "incremental route min" $incremental_minutes]
}
if {$route eq "full"} {
  puts $fd [format "%-24s %10d" "full route nets" $cleared]
  puts $fd [format "%-24s %10.1f" "full route min" $full_minutes]
  puts $fd [format "%-24s %10s" "full route" $full_result]
}
close $fd

if {$route eq "full" && $failed} {
  error "the full eco route failed ($full_result), see $reports/5_3_eco_full_route_drc.rpt"
}
if {$unrouted} {
  error "the eco left nets unrouted"
}
if {$route ne "full"} {
  write_checkpoint 5_3_eco
}
