source flow/load.tcl

read_views
read_db $results/2_3_pdn.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
if {[$layer getDirection] ne "VERTICAL"} {
  error "$::env(PIN_LAYER) is not vertical, so it cannot carry north and south pins"
}

proc read_order {file} {
  set fd [open $file]
  set pins {}
  foreach line [split [read $fd] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend pins $line
    }
  }
  close $fd
  return $pins
}

# pin slots
# pins stand on every fourth track of the pin layer and keep clear of the
# power straps on that layer, which would otherwise block their way into the core.
set tracks [[$block findTrackGrid $layer] getGridX]
set clearance [dbu [expr {$::env(PIN_STRAP_CLEARANCE) + [microns [$layer getWidth]] / 2.0}]]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire getDY] > [$wire getDX]} {
        lappend straps [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
      }
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]

proc slots {x_min x_max} {
  global tracks straps
  set result {}
  set strap_index 0
  for {set index 0} {$index < [llength $tracks]} {incr index $::env(PIN_TRACK_STEP)} {
    set x [lindex $tracks $index]
    if {$x < $x_min || $x >= $x_max} {
      continue
    }
    while {$strap_index < [llength $straps] && [lindex $straps $strap_index 1] <= $x} {
      incr strap_index
    }
    if {$strap_index < [llength $straps] && [lindex $straps $strap_index 0] < $x} {
      continue
    }
    lappend result $x
  }
  return $result
}

# pins are spread evenly over the free slots of their section.
proc place_section {pins x_min x_max side} {
  global die
  set free [slots $x_min $x_max]
  if {[llength $free] < [llength $pins]} {
    error "[llength $pins] $side pins do not fit [llength $free] slots between [microns $x_min] and [microns $x_max] um"
  }
  set length $::env(PIN_LENGTH)
  set width [microns [[[ord::get_db_tech] findLayer $::env(PIN_LAYER)] getWidth]]
  if {$side eq "north"} {
    set y [expr {[microns [$die yMax]] - $length / 2}]
  } else {
    set y [expr {[microns [$die yMin]] + $length / 2}]
  }
  set count [llength $pins]
  set step [expr {double([llength $free]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set x [microns [lindex $free [expr {int(($i + 0.5) * $step)}]]]
    place_pin -pin_name [lindex $pins $i] -layer $::env(PIN_LAYER) -location [list $x $y] \
      -pin_size [list $width $length] -force_to_die_boundary
  }
}

# north edge, split by the renamer's share
set split [expr {[$core xMin] + round(([$core xMax] - [$core xMin]) * $::env(RENAMER_SHARE) / 100.0)}]
place_section [read_order flow/pins/north_renamer.txt] [$core xMin] $split north
place_section [read_order flow/pins/north_load_store.txt] $split [$core xMax] north

# south edge, in the widest span of the core's south edge that no macro covers
set edges [list [$core xMin] [$core xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set edges [lsort -integer $edges]
set gap {0 0}
foreach {x_min x_max} $edges {
  if {$x_max - $x_min > [lindex $gap 1] - [lindex $gap 0]} {
    set gap [list $x_min $x_max]
  }
}
place_section [read_order flow/pins/south.txt] {*}$gap south

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no place in flow/pins: [lrange $unplaced 0 9]"
}

write_checkpoint 2_4_pins
