source flow/load.tcl

read_views
read_db $results/7_eco1_hold.odb
set block [ord::get_db_block]

proc read_list {file} {
  set fd [open $file]
  set lines [split [string trim [read $fd]] "\n"]
  close $fd
  return $lines
}

# length and entry count of every net's wire before the route, to count the
# nets that the router changes
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire getLength] [$wire count]]
}
set fd [open $results/7_eco1_wiring_before.txt w]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    puts $fd [list [$net getName] [wiring $net]]
  }
}
close $fd

# the touched nets lose their wires
foreach name [read_list $results/7_eco1_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# pin access as the release's route saw it
# the router works out the access points of each kind of instance again in
# every session. with the routed wires in place it loses some of them, and
# a pin whose wire ends on an access point that is gone stops the route
# (DRT-1231), whether the eco touched its net or not. the wires are taken
# off their nets while the access points are computed, as they were before
# the release's route, and put back. the router keeps its own copy of the
# design for the rest of a session, so it routes in a session of its own,
# from the database that holds those access points.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set wire [$net getWire]
    $wire detach
    lappend held $wire $net
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
foreach {wire net} $held {
  $wire attach $net
  if {[$net getWire] eq "NULL"} {
    error "eco route: the wire of [$net getName] did not come back"
  }
}
write_checkpoint 7_eco1_access

set route {
  source flow/load.tcl
  read_views
  read_db $results/7_eco1_access.odb
  set block [ord::get_db_block]

  # guides for the nets without wires
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route

  set started [clock seconds]
  detailed_route -no_pin_access -output_drc $reports/7_eco1_route_drc.rpt -verbose 1
  set minutes [expr {([clock seconds] - $started) / 60.0}]
  set violations [detailed_route_num_drvs]

  # what the route changed
  set fd [open $results/7_eco1_wiring_before.txt]
  set before [dict create]
  foreach line [split [string trim [read $fd]] "\n"] {
    dict set before [lindex $line 0] [lindex $line 1]
  }
  close $fd
  set fd [open $results/7_eco1_nets.txt]
  set touched [dict create]
  foreach name [split [string trim [read $fd]] "\n"] {
    dict set touched $name 1
  }
  close $fd
  set rerouted 0
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set wire [$net getWire]
    set now none
    if {$wire ne "NULL"} {
      set now [list [$wire getLength] [$wire count]]
    }
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      incr rerouted
      if {![dict exists $touched $name]} {
        lappend others $name
      }
    }
  }
  set fd [open $reports/7_eco1_route.txt w]
  puts $fd [format "%-24s %10d" "nets touched" [dict size $touched]]
  puts $fd [format "%-24s %10d" "nets rerouted" $rerouted]
  puts $fd [format "%-24s %10d" "other nets rerouted" [llength $others]]
  puts $fd [format "%-24s %10.1f" "route min" $minutes]
  puts $fd [format "%-24s %10d" "router violations" $violations]
  foreach name $others {
    puts $fd "rerouted $name"
  }
  close $fd

  if {$violations > 0} {
    write_checkpoint 7_eco1_route_violations
    error "the eco route left $violations violations, see $reports/7_eco1_route_drc.rpt"
  }
  if {![design_is_routed -verbose]} {
    error "the eco route left nets unrouted"
  }
  write_checkpoint 5_3_eco
}
exec [info nameofexecutable] -no_splash -no_init -exit -threads $::env(NUM_THREADS) /dev/stdin << $route >@ stdout 2>@ stderr
