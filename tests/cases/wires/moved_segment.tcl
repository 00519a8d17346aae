# sourced by compare.tcl once the database is read
# moves one straight segment of one net by 0.1 um across its direction and
# writes the rest of the wire back as it was. the check must name that net
# alone.
set edited ""
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set operations {}
  set simple 1
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      lappend operations [list path [$decoder getLayer] [$decoder getWireType]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend operations [list point {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend operations [list via [$decoder getTechVia]]
    } else {
      set simple 0
      break
    }
  }
  if {!$simple} {
    continue
  }

  # a path of exactly two points is one segment
  set target -1
  for {set index 0} {$index + 2 < [llength $operations]} {incr index} {
    lassign [lrange $operations $index [expr {$index + 3}]] path first second next
    if {[lindex $path 0] eq "path" && [lindex $first 0] eq "point" && [lindex $second 0] eq "point"
        && ($next eq "" || [lindex $next 0] eq "path")} {
      set target $index
      break
    }
  }
  if {$target < 0} {
    continue
  }
  lassign [lindex $operations [expr {$target + 1}]] - x1 y1
  lassign [lindex $operations [expr {$target + 2}]] - x2 y2
  set shift [expr {[$block getDbUnitsPerMicron] / 10}]
  if {$y1 == $y2} {
    lset operations [expr {$target + 1}] [list point $x1 [expr {$y1 + $shift}]]
    lset operations [expr {$target + 2}] [list point $x2 [expr {$y2 + $shift}]]
  } else {
    lset operations [expr {$target + 1}] [list point [expr {$x1 + $shift}] $y1]
    lset operations [expr {$target + 2}] [list point [expr {$x2 + $shift}] $y2]
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach operation $operations {
    switch [lindex $operation 0] {
      path {$encoder newPath [lindex $operation 1] [lindex $operation 2]}
      point {$encoder addPoint [lindex $operation 1] [lindex $operation 2]}
      via {$encoder addTechVia [lindex $operation 1]}
    }
  }
  $encoder end
  set edited [$net getName]
  break
}
if {$edited eq ""} {
  error "no net with a wire of plain segments and vias"
}
puts "wires case: edited $edited"
