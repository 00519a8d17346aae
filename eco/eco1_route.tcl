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
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [wiring $net]
  }
}

# the touched nets lose their wires
set touched [dict create]
foreach name [read_list $results/7_eco1_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set touched $name $net
}

# scan-enable nets are routed again as well
# the SE pin of SDFHx1 is a 1 um M2 strap with its access points at the two
# M1 ends, and the release's route lands most scan-enable wires on the strap
# away from them. the first pass of an incremental route takes every routed
# pin in a worker box, and where a box edge cuts such a pin between the wire
# and the access points the pin has none in the box, so the route stops
# (DRT-1231 on the SE pins of u_group.s2_overflow_candidate[1] and
# u_train.g_lane[0].load_address_q[1], on two tries). routed from scratch,
# a scan-enable net starts at the access points. the nets carry only the
# constant scan_en in the functional mode.
set scan_enable [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
      dict set scan_enable [$net getName] $net
    }
  }
}
dict for {name net} [dict merge $touched $scan_enable] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco route: [dict size $touched] touched nets and [dict size $scan_enable] scan-enable nets without wires"

# guides for the nets without wires, then the route among the wires that stay
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

set started [clock seconds]
detailed_route -output_drc $reports/7_eco1_route_drc.rpt -verbose 1
set minutes [expr {([clock seconds] - $started) / 60.0}]
set violations [detailed_route_num_drvs]

# what the route changed
set rerouted 0
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [wiring $net]} {
    incr rerouted
    if {![dict exists $touched $name] && ![dict exists $scan_enable $name]} {
      lappend others $name
    }
  }
}
set fd [open $reports/7_eco1_route.txt w]
puts $fd [format "%-28s %10d" "touched nets" [dict size $touched]]
puts $fd [format "%-28s %10d" "scan-enable nets" [dict size $scan_enable]]
puts $fd [format "%-28s %10d" "nets rerouted" $rerouted]
puts $fd [format "%-28s %10d" "other nets rerouted" [llength $others]]
puts $fd [format "%-28s %10.1f" "route min" $minutes]
puts $fd [format "%-28s %10d" "router violations" $violations]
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
