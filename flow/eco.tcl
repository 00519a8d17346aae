source flow/load.tcl
source flow/corners.tcl

# parasitics of the routed wires
exec [info nameofexecutable] -no_splash -no_init -exit -threads $::env(NUM_THREADS) flow/extract.tcl >@ stdout 2>@ stderr

# clock trim on the routed tree, in a session with the slow corner alone
exec [info nameofexecutable] -no_splash -no_init -exit -threads $::env(NUM_THREADS) flow/clock_trim.tcl >@ stdout 2>@ stderr

read_views
read_corner_views
read_db $results/5_2_route.odb
read_built_constraints
set_dont_use $::env(SYNTH_DONT_USE)
set block [ord::get_db_block]

# clock trim swaps, ahead of the parasitics, which a later swap
# would leave stale for the repair
set clock_swaps {}
set fd [open $results/5_3_eco_clock_swaps.txt]
foreach line [split [string trim [read $fd]] "\n"] {
  if {$line ne ""} {
    lassign $line name master_name
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
    lappend clock_swaps $line
  }
}
close $fd

# nets that the repair changes are estimated from placement until they are
# routed. every other net keeps its extracted parasitics.
set_wire_parasitics
estimate_parasitics -placement
read_spef -corner ss $results/5_3_eco_input.spef
read_spef -corner ff $results/5_3_eco_input.spef

utl::teeFileBegin $reports/5_3_eco_before.txt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# placement and connections before the repair
proc instance_state {inst} {
  set location [$inst getLocation]
  return [list [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]]
}

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [instance_state $inst]
}

# repair
# only swaps to a faster flavour of the same footprint are made, so that no
# cell moves and the wires of every other net stay legal. a repair that also
# buffered for slew moved some 300 cells in legalization, and on the routed
# database of 29b54f0 that left the scan-enable pin of a flop with no access
# point among the wires that stayed (DRT-1231).
# the global route only sets up the router: without it the first swap of
# repair_timing ended in signal 11 in grt::GlobalRouter::addDirtyNet.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# hold cells keep their flavour, so that setup is not bought with hold
set hold_cells [get_cells -quiet hold*]
set_dont_touch $hold_cells
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -verbose
unset_dont_touch $hold_cells

# hold cells on the paths still under the setup margin
# each is swapped to SLVT where its hold slack stays at ECO_HOLD_KEEP or
# more, one at a time along the path. in the closure run the port path from
# axi_clk_en to u_clock_reset.axi_phase_q kept four hold buffers and 0.8 ps
# of setup at SS, with 18 ps of hold at FF, which three such swaps share out.
set hold_swaps 0
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
  foreach pin [[$path_end path] pins] {
    # a port has no cell of its own: get_cells -of_objects on the clk port
    # gave the two tree cells on its net once the tree stage balanced clk
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match hold* [get_full_name $cell]] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} fast_name]} {
      continue
    }
    set setup_before [get_property $pin slack_max]
    $inst swapMaster [[ord::get_db] findMaster $fast_name]
    if {[get_property $pin slack_min] < $::env(ECO_HOLD_KEEP) || [get_property $pin slack_max] <= $setup_before} {
      $inst swapMaster $master
    } else {
      incr hold_swaps
    }
  }
}
puts "eco: $hold_swaps hold cells swapped to SLVT for setup"

# hold is repaired after the swaps, in a session with FF alone
# (flow/eco_hold.tcl)

# slew
# the driver of every pin whose slew at SS comes within the margin of the
# limit is swapped to the fastest flavour. on the routed database of 29b54f0
# sign-off found 17 pins up to 346 ps at SS against 320.
set slew_limit [expr {320.0 * (100 - $::env(ECO_SLEW_MARGIN)) / 100}]
set_max_transition $slew_limit [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set fast_drivers 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast_name]} {
      continue
    }
    set fast [[ord::get_db] findMaster $fast_name]
    if {$fast ne "NULL"} {
      $inst swapMaster $fast
      incr fast_drivers
    }
  }
}
set_max_transition 320 [current_design]
puts "eco: $fast_drivers slew drivers swapped to SLVT"

utl::teeFileBegin $reports/5_3_eco_repaired.txt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# swaps
# the resizer removes the wires of every net at a cell that it swaps, so the
# swaps are listed here and made on the routed database in a session of its
# own (flow/eco_apply.tcl), which checks that each keeps the cell's shapes
if {[llength [$block getInsts]] != [dict size $instances_before]} {
  error "the eco added or removed cells"
}
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    error "the eco added $name"
  }
  set before [dict get $instances_before $name]
  set after [instance_state $inst]
  if {$before eq $after} {
    continue
  }
  if {[lrange $before 1 end] ne [lrange $after 1 end]} {
    error "the eco moved $name"
  }
  lappend swaps [list $name [lindex $after 0]]
}
set fd [open $results/5_3_eco_swaps.txt w]
foreach swap [concat $clock_swaps $swaps] {
  puts $fd $swap
}
close $fd
set fd [open $reports/5_3_eco.txt w]
puts $fd [format "%-24s %10d" "clock cells swapped" [llength $clock_swaps]]
puts $fd [format "%-24s %10d" "cells swapped" [llength $swaps]]
puts $fd [format "%-24s %10d" "hold cells swapped" $hold_swaps]
close $fd

exec [info nameofexecutable] -no_splash -no_init -exit -threads $::env(NUM_THREADS) flow/eco_apply.tcl >@ stdout 2>@ stderr

# hold, with buffers where a swap cannot serve, and their route
# a session for each corner, FF first. the first full pass of release 1.2
# with FF alone read hold at SS at -0.2 ps on the final database, on
# u_group.u_store_file.free_preg_q[7], whose capture clock comes later at SS,
# and the sixth +4.7 ps on free_preg_q[5], as sign-off did.
set hold_input 5_3_eco_swapped
set hold_nets [dict create]
set fd [open $reports/5_3_eco_hold.txt w]
foreach corner $::env(ECO_HOLD_CORNERS) {
  set label [string tolower $corner]
  exec env HOLD_CORNER=$corner HOLD_INPUT=$hold_input [info nameofexecutable] -no_splash -no_init -exit \
    -threads $::env(NUM_THREADS) flow/eco_hold.tcl >@ stdout 2>@ stderr
  set nets_fd [open $results/5_3_eco_hold_nets_$label.txt]
  foreach name [split [string trim [read $nets_fd]] "\n"] {
    if {$name ne ""} {
      dict set hold_nets $name 1
    }
  }
  close $nets_fd
  set report_fd [open $reports/5_3_eco_hold_$label.txt]
  puts $fd "$corner"
  puts -nonewline $fd [read $report_fd]
  close $report_fd
  set hold_input 5_3_eco_hold_$label
}
close $fd
file copy -force $results/$hold_input.odb $results/5_3_eco_hold.odb
set fd [open $results/5_3_eco_hold_nets.txt w]
foreach name [dict keys $hold_nets] {
  puts $fd $name
}
close $fd

# slew drivers that need a larger size, legalized and routed with the hold buffers
exec [info nameofexecutable] -no_splash -no_init -exit -threads $::env(NUM_THREADS) flow/eco_slew.tcl >@ stdout 2>@ stderr
# a route that stops with DRT-1231 is run again with the stopped pin's net
# among the nets without wires, up to ECO_ROUTE_ATTEMPTS routes in all
file delete -force $results/5_3_eco_route_retry.txt $reports/5_3_eco_route_attempts.txt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {exec [info nameofexecutable] -no_splash -no_init -exit -threads $::env(NUM_THREADS) \
      flow/eco_route.tcl >@ stdout 2>@ stderr} message]} {
    break
  }
  set retry 0
  if {[file exists $results/5_3_eco_route_retry.txt]} {
    set fd [open $results/5_3_eco_route_retry.txt]
    set retry [llength [split [string trim [read $fd]] "\n"]]
    close $fd
  }
  if {$retry < $attempt || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
    error "eco route: attempt $attempt stopped without a net to route again or at the last attempt: $message"
  }
}
