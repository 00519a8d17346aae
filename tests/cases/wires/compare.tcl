# usage: set argv {-db DB -signatures FILE -write 1}, then in a second session
# set argv {-db DB -signatures FILE [-edit SCRIPT]}, then source this script
# in openroad. the second session fails when any net's wire differs from the
# signatures of the first.
source flow/wires.tcl

set options [dict create -db "" -signatures "" -write 0 -edit ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "FAIL wires: unknown option $name"
    exit 1
  }
  dict set options $name $value
}
set database [dict get $options -db]
set file [dict get $options -signatures]
if {$database eq "" || ![file exists $database] || $file eq ""} {
  puts "FAIL wires: no database or no signature file"
  exit 1
}
read_db $database
set block [ord::get_db_block]

if {[dict get $options -write]} {
  set signatures [wire_signatures $block]
  write_wire_signatures $file $signatures
  puts "wires: signatures of [dict size $signatures] nets written to $file"
  exit 0
}

if {![file exists $file]} {
  puts "FAIL wires: cannot read $file"
  exit 1
}
set before [read_wire_signatures $file]
if {[dict get $options -edit] ne ""} {
  source [dict get $options -edit]
}
set changed [changed_wires $block $before]
set routed 0
dict for {name signature} $before {
  if {[llength $signature] > 0} {
    incr routed
  }
}
puts [format "FIGURE wires_nets %d" [dict size $before]]
puts [format "FIGURE wires_routed_nets %d" $routed]
puts [format "FIGURE wires_changed %d" [llength $changed]]
if {[llength $changed] == 0} {
  puts "PASS wires.changed: 0 of [dict size $before] nets changed"
  exit 0
}
puts "FAIL wires.changed: [llength $changed] of [dict size $before] nets changed: [join [lrange $changed 0 9] { }]"
exit 1
