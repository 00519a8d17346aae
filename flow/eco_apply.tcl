source flow/load.tcl

read_views
read_db $results/5_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# pin and routing shapes of a cell. the flavours of one cell differ only in
# their implant layers, so a swap between them leaves every wire legal.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend shapes [list [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# swaps listed by the eco session
set fd [open $results/5_3_eco_swaps.txt]
set lines [split [string trim [read $fd]] "\n"]
close $fd
set swapped 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: no cell $name or no master $master_name"
  }
  if {[footprint [$inst getMaster]] ne [footprint $master]} {
    error "eco: $master_name has other shapes than [[$inst getMaster] getName] at $name"
  }
  puts "eco: $name [[$inst getMaster] getName] to $master_name"
  $inst swapMaster $master
  incr swapped
}

if {![design_is_routed -verbose]} {
  error "the eco left nets unrouted"
}
puts "eco: $swapped cells swapped"
write_checkpoint 5_3_eco_swapped
