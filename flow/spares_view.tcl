source flow/load.tcl

read_views
read_db $results/6_final.odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# place of each spare, lower-left corner, and for a flop the tree above it
set rows {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set leaf -
  set leaf_driver -
  set tree -
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "spares_view: [$inst getName] has no clock"
    }
    set leaf [$net getName]
    set above {}
    while {[llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [llength $above] > 32} {
        error "spares_view: the clock of [$inst getName] stops at [$net getName]"
      }
      set driver_inst [$driver getInst]
      lappend above [$driver_inst getName]
      set input [$driver_inst findITerm A]
      if {$input eq "NULL"} {
        set input [$driver_inst findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "spares_view: no clock input on [$driver_inst getName]"
      }
      set net [$input getNet]
    }
    lappend above [[lindex [$net getBTerms] 0] getName]
    set leaf_driver [lindex $above 0]
    set tree [join [lrange $above 1 end] ,]
  }
  lappend rows [list [$inst getName] [[$inst getMaster] getName] [format %.3f [microns $x]] [format %.3f [microns $y]] \
    [$inst getOrient] $leaf $leaf_driver $tree]
}
if {[llength $rows] == 0} {
  error "spares_view: no spare cells in $results/6_final.odb"
}

set fd [open $::env(HANDOFF_DIR)/${design}_spares.txt w]
puts $fd "# spare-cell view of $design, written by make spares-view (flow/spares_view.tcl) from 6_final.odb:"
puts $fd "# each spare's place (lower-left corner, um) and orientation, and for a flop its clock leaf net,"
puts $fd "# the leaf buffer and the tree cells above it up to the clock port"
set line "%-22s %-20s %9s %9s %-6s %-28s %-28s %s"
puts $fd [format $line instance cell x_um y_um orient clock_leaf leaf_driver tree_above_leaf_driver]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $fd [format $line {*}$row]
}
close $fd
puts "spares_view: [llength $rows] spare cells"
