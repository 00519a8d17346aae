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

# nets of pins on which an earlier attempt stopped with DRT-1231
# the release 1.2 trial stopped on the SI pin of an SDFHx1 whose net the eco
# had not touched: its wire meets the pin's M2 strap 72 to 81 nm from the
# access point, as the scan-enable wires do. 50,757 nets of that routed
# block have a pin met over 50 nm from its access point, too many to route
# again, so each such net is routed again once a route has stopped on it
# (flow/eco.tcl runs the route again)
set retry_file $results/5_3_eco_route_retry.txt
set retry [dict create]
if {[file exists $retry_file]} {
  foreach name [read_list $retry_file] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco route: no net $name"
    }
    if {![dict exists $touched $name] && ![dict exists $scan_enable $name]} {
      dict set retry $name $net
    }
  }
}
set attempt [expr {[dict size $retry] + 1}]
dict for {name net} [dict merge $touched $scan_enable $retry] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco route: attempt $attempt, [dict size $touched] nets of the hold buffers, [dict size $scan_enable] scan-enable nets and [dict size $retry] nets of stopped routes without wires"

# guides for the nets without wires, then the route among the wires that stay
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

set started [clock seconds]
# the log is kept, since an error gives only its code and the pin is in the
# message before it
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/5_3_eco_route_drc.rpt -verbose 1} message]
set route_log [utl::teeStringEnd]
set minutes [expr {([clock seconds] - $started) / 60.0}]
set violations [expr {$failed ? -1 : [detailed_route_num_drvs]}]

# what the route changed
set changed [changed_wires $block $before]
set others {}
foreach name $changed {
  if {![dict exists $touched $name] && ![dict exists $scan_enable $name] && ![dict exists $retry $name]} {
    lappend others $name
  }
}
set fd [open $report w]
puts $fd [format "%-28s %10s" "route" [expr {$failed ? "stopped" : "incremental"}]]
puts $fd [format "%-28s %10d" "nets of the hold buffers" [dict size $touched]]
puts $fd [format "%-28s %10d" "scan-enable nets" [dict size $scan_enable]]
puts $fd [format "%-28s %10d" "attempt" $attempt]
puts $fd [format "%-28s %10d" "nets of stopped routes" [dict size $retry]]
puts $fd [format "%-28s %10d" "nets rerouted" [llength $changed]]
puts $fd [format "%-28s %10d" "other nets rerouted" [llength $others]]
puts $fd [format "%-28s %10.1f" "route min" $minutes]
puts $fd [format "%-28s %10d" "router violations" $violations]
if {$failed} {
  puts $fd "stopped: $message"
}
foreach name [dict keys $retry] {
  puts $fd "routed again after DRT-1231 $name"
}
foreach name $others {
  puts $fd "rerouted $name"
}
close $fd

# the stopped pin's net goes on the list for the next attempt
set stop_net ""
if {$failed && [string match *1231* $message]} {
  set stop_pin ""
  foreach line [split $route_log "\n"] {
    regexp {DRT-1231\]\s+Pin (\S+) does not have access point} $line -> stop_pin
  }
  if {![regexp {^(.*)/([^/]+)$} $stop_pin -> inst_name term_name]} {
    error "eco route: DRT-1231 without a pin that can be read: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco route: DRT-1231 on $stop_pin, and there is no instance $inst_name"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco route: DRT-1231 on $stop_pin, which has no net"
  }
  set stop_net [[$iterm getNet] getName]
  if {[dict exists $touched $stop_net] || [dict exists $scan_enable $stop_net] || [dict exists $retry $stop_net]} {
    error "eco route: DRT-1231 on $stop_pin, whose net $stop_net had no wire before the route"
  }
  set fd [open $retry_file a]
  puts $fd $stop_net
  close $fd
  set fd [open $reports/5_3_eco_route_attempts.txt a]
  puts $fd [format "attempt %d stopped after %.1f min: DRT-1231 on %s, net %s" $attempt $minutes $stop_pin $stop_net]
  close $fd
}

if {$stop_net eq ""} {
  set fd [open $reports/5_3_eco_route_attempts.txt a]
  puts $fd [format "attempt %d %s after %.1f min" $attempt [expr {$failed ? "stopped ($message)" : "completed"}] $minutes]
  close $fd
}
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
