source flow/load.tcl

# routed arrivals of clk at SS, as the clock check reads them: one corner,
# propagated clocks, no derates, extracted wires
read_views
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS_SS)] {
  read_liberty $lib
}
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early $type 1.0
  set_timing_derate -late $type 1.0
}
read_spef $results/5_3_eco_input.spef
set block [ord::get_db_block]
set db [ord::get_db]

# sinks of clk, the pins behind the axi gate aside
set generated {}
foreach pin [all_registers -clock clk_axi -clock_pins] {
  dict set generated [get_full_name $pin] 1
}
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![dict exists $generated [get_full_name $pin]]} {
    lappend sinks $pin
  }
}

proc arrivals {} {
  set result {}
  foreach pin $::sinks {
    lappend result [list [get_property $pin arrival_max_rise] $pin]
  }
  return [lsort -real -index 0 $result]
}

proc spread {} {
  set sorted [arrivals]
  return [list [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]]
}

# tree cells from a sink up to the root, leaf first
proc tree_path {pin} {
  set path {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend path $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc flavour {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name "_ASAP7_75t_$vt" other]} {
    return NULL
  }
  return [$::db findMaster $other]
}

# trim
# the tree is balanced on estimated wires. routed, the upper levels of the
# register tree come out up to 30 ps earlier and the store-file gate
# subtrees about 15 ps earlier, so the spread grows by some 15 ps. a tree
# cell on the path of the earliest sink is swapped to the slower flavour, or
# one on the path of the latest sink to the faster flavour, where that
# narrows the spread, from the root down, until the spread is within the
# target. swaps keep every shape, so no wire changes.
lassign [spread] first_min first_max
set swaps {}
set tried {}
set target $::env(ECO_CLOCK_SKEW)
for {set round 0} {$round < 60} {incr round} {
  lassign [spread] earliest latest early_pin late_pin
  set skew [expr {$latest - $earliest}]
  if {$skew <= $target} {
    break
  }
  set accepted 0
  foreach {pin vt} [list $early_pin R $late_pin SL] {
    foreach inst [lreverse [tree_path $pin]] {
      set master [flavour $inst $vt]
      if {$master eq "NULL" || [dict exists $tried [$inst getName]]} {
        continue
      }
      set original [$inst getMaster]
      $inst swapMaster $master
      lassign [spread] new_earliest new_latest
      if {$new_latest - $new_earliest < $skew - 0.5} {
        dict set tried [$inst getName] 1
        lappend swaps [list [$inst getName] [$master getName]]
        puts [format "clock trim: %s to %s, skew %.1f to %.1f ps" [$inst getName] [$master getName] \
          $skew [expr {$new_latest - $new_earliest}]]
        set accepted 1
        break
      }
      $inst swapMaster $original
    }
    if {$accepted} {
      break
    }
  }
  if {!$accepted} {
    break
  }
}
lassign [spread] final_min final_max early_pin late_pin

set fd [open $results/5_3_eco_clock_swaps.txt w]
foreach swap $swaps {
  puts $fd $swap
}
close $fd
set fd [open $reports/5_3_eco_clock.txt w]
puts $fd [format "%-28s %8.1f %8.1f" "clk at SS before, min max" $first_min $first_max]
puts $fd [format "%-28s %8.1f %8.1f" "clk at SS after, min max" $final_min $final_max]
puts $fd [format "%-28s %8.1f %8.1f" "skew before, after" [expr {$first_max - $first_min}] [expr {$final_max - $final_min}]]
puts $fd [format "%-28s %8d" "tree cells swapped" [llength $swaps]]
puts $fd "earliest [get_full_name $early_pin]"
puts $fd "latest [get_full_name $late_pin]"
close $fd
puts [format "clock trim: skew of clk at SS %.1f to %.1f ps with %d swaps" \
  [expr {$first_max - $first_min}] [expr {$final_max - $final_min}] [llength $swaps]]
