source flow/load.tcl
source flow/wires.tcl

read_views
read_db $results/5_3_eco_hold.odb
set block [ord::get_db_block]

proc read_list {file} {
  set fd [open $file]
  set lines [split [string trim [read $fd]] "\n"]
  close $fd
  return [lsearch -all -inline -not -exact $lines ""]
}

set touched [dict create]
foreach name [read_list $results/5_3_eco_hold_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set touched $name $net
}
set report $reports/5_3_eco_route.txt
if {[dict size $touched] == 0} {
  set fd [open $report w]
  puts $fd [format "%-28s %10s" "route" none]
  close $fd
  write_checkpoint 5_3_eco
  return
}

# geometry of every net's wire before the route
set before [wire_signatures $block]

# scan-enable nets are routed again with the touched nets
# the SE pin of SDFHx1 is a 1 um M2 strap with its access points at the two
# M1 ends, and the detailed route lands most scan-enable wires on the strap
# away from them. the first pass of an incremental route takes every routed
# pin in a worker box, and where a box edge cuts such a pin between the wire
# and the access points the pin has none in the box, so the route stops
# (DRT-1231, release 1.1's eco). routed from scratch, a scan-enable net starts
# at the access points. the nets carry only the constant scan_en in func.
set scan_enable [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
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
puts "eco route: [dict size $touched] nets of the hold buffers and [dict size $scan_enable] scan-enable nets without wires"

# guides for the nets without wires, then the route among the wires that stay
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

set started [clock seconds]
set failed [catch {detailed_route -output_drc $reports/5_3_eco_route_drc.rpt -verbose 1} message]
set minutes [expr {([clock seconds] - $started) / 60.0}]
set violations [expr {$failed ? -1 : [detailed_route_num_drvs]}]

# what the route changed
set changed [changed_wires $block $before]
set others {}
foreach name $changed {
  if {![dict exists $touched $name] && ![dict exists $scan_enable $name]} {
    lappend others $name
  }
}
set fd [open $report w]
puts $fd [format "%-28s %10s" "route" [expr {$failed ? "stopped" : "incremental"}]]
puts $fd [format "%-28s %10d" "nets of the hold buffers" [dict size $touched]]
puts $fd [format "%-28s %10d" "scan-enable nets" [dict size $scan_enable]]
puts $fd [format "%-28s %10d" "nets rerouted" [llength $changed]]
puts $fd [format "%-28s %10d" "other nets rerouted" [llength $others]]
puts $fd [format "%-28s %10.1f" "route min" $minutes]
puts $fd [format "%-28s %10d" "router violations" $violations]
if {$failed} {
  puts $fd "stopped: $message"
}
foreach name $others {
  puts $fd "rerouted $name"
}
close $fd

if {$failed} {
  write_checkpoint 5_3_eco_route_stopped
  error "the eco route stopped: $message"
}
if {$violations > 0} {
  write_checkpoint 5_3_eco_route_violations
  error "the eco route left $violations violations, see $reports/5_3_eco_route_drc.rpt"
}
if {![design_is_routed -verbose]} {
  error "the eco route left nets unrouted"
}
write_checkpoint 5_3_eco
