# routed geometry of a net as a sorted list of its segments, vias and
# patches, so that two encodings of one wire compare equal. getLength of
# dbWire returns a pointer string in this build, which differs in every
# session, so it must not be compared.
set ::wire_decoder [odb::dbWireDecoder]

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set items {}
  set layer ""
  set rule ""
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        if {$opcode == $odb::dbWireDecoder_VWIRE} {
          append layer /virtual
        }
        set rule ""
        set previous ""
        if {$opcode != $odb::dbWireDecoder_PATH} {
          set previous [concat [$decoder getPoint] 0]
        }
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          set point [concat [$decoder getPoint] 0]
        } else {
          set point [$decoder getPoint_ext]
        }
        if {$previous ne "" && $previous ne $point} {
          lassign [lsort [list $previous $point]] start end
          lappend items [list segment $layer $rule {*}$start {*}$end]
        }
        set previous $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set name [[$decoder getVia] getName]
        } else {
          set name [[$decoder getTechVia] getName]
        }
        lappend items [list via $name {*}[$decoder getPoint]]
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_RECT {
        # getRect has no Tcl wrapper for its output arguments, so the four
        # offsets from the current point are read from the wire's own data
        set index [$decoder getJunctionId]
        lassign [$decoder getPoint] x y
        set offsets {}
        foreach step {0 1 2 3} {
          lappend offsets [$wire getData [expr {$index + $step}]]
        }
        lassign $offsets x1 y1 x2 y2
        lappend items [list rect $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      } \
      $odb::dbWireDecoder_RULE {
        set rule [[[$decoder getRule] getNonDefaultRule] getName]
      } \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM {
      } \
      default {
        error "wire of [$net getName]: unknown opcode $opcode"
      }
  }
  return [lsort -unique $items]
}

# every net of the block without special wiring, with an empty signature
# for a net that has no wire
proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [wire_signature $net]
    }
  }
  return $signatures
}

# nets whose geometry differs from the signatures taken before, including
# nets added or removed since then
proc changed_wires {block before} {
  set after [wire_signatures $block]
  set changed {}
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend changed $name
    }
  }
  dict for {name signature} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}

proc write_wire_signatures {file signatures} {
  set channel [open $file w]
  dict for {name signature} $signatures {
    puts $channel [list $name $signature]
  }
  close $channel
}

proc read_wire_signatures {file} {
  set channel [open $file]
  set signatures [dict create]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 2} {
      close $channel
      error "$file: cannot read the line '[string range $line 0 80]'"
    }
    dict set signatures {*}$line
  }
  close $channel
  return $signatures
}
