source flow/load.tcl
source flow/clock_balance.tcl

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

set sinks [clock_balance_sinks]

# trim
# the tree is balanced on estimated wires. routed, the upper levels of the
# register tree come out up to 30 ps earlier and the store-file gate
# subtrees about 15 ps earlier, so the spread grows by some 15 ps. a tree
# cell on the path of the earliest sink is swapped to the slower flavour, or
# one on the path of the latest sink to the faster flavour, where that
# narrows the spread, from the root down, until the spread is within the
# target. swaps keep every shape, so no wire changes.
lassign [clock_spread $sinks] first_min first_max

# leaf flavour
# the tree's leaf buffers, those that drive registers or macros and no tree
# cell, go to the flavour ECO_CLOCK_LEAF_VT, all alike, so that the clock
# edges move together. the regular flavour takes less internal
# power a toggle than the first in the kit's BUFx8 tables at TT (3 to 10%)
# and is some 20% slower. the clock tree took 5.79 mW of release 1.2's second pass
# (sign-off, power of each instance), 1.88 mW of it in the 614 BUFx8
# leaves, and the block came 0.05 mW over its power goal.
set leaf_swaps {}
if {$::env(ECO_CLOCK_LEAF_VT) ne ""} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set leaf 1
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set load [[$iterm getInst] getMaster]
      if {!([$load isSequential] || [$load isBlock]) || [string match ICG* [$load getName]]} {
        set leaf 0
      }
    }
    if {!$leaf || $loads == 0} {
      continue
    }
    set other [clock_flavour $inst $::env(ECO_CLOCK_LEAF_VT)]
    if {$other ne "NULL"} {
      $inst swapMaster $other
      lappend leaf_swaps [list [$inst getName] [$other getName]]
    }
  }
}
lassign [clock_spread $sinks] leaf_min leaf_max
puts [format "clock trim: %d leaf buffers to %s, clk at SS %.1f to %.1f ps (%.1f ps)" [llength $leaf_swaps] \
  $::env(ECO_CLOCK_LEAF_VT) $leaf_min $leaf_max [expr {$leaf_max - $leaf_min}]]

set swaps [concat $leaf_swaps [balance_clock $sinks $::env(ECO_CLOCK_SKEW) "clock trim"]]
lassign [clock_spread $sinks] final_min final_max early_pin late_pin

set fd [open $results/5_3_eco_clock_swaps.txt w]
foreach swap $swaps {
  puts $fd $swap
}
close $fd
set fd [open $reports/5_3_eco_clock.txt w]
puts $fd [format "%-28s %8.1f %8.1f" "clk at SS before, min max" $first_min $first_max]
puts $fd [format "%-28s %8.1f %8.1f" "clk at SS leaves, min max" $leaf_min $leaf_max]
puts $fd [format "%-28s %8d" "leaf buffers swapped" [llength $leaf_swaps]]
puts $fd [format "%-28s %8.1f %8.1f" "clk at SS after, min max" $final_min $final_max]
puts $fd [format "%-28s %8.1f %8.1f" "skew before, after" [expr {$first_max - $first_min}] [expr {$final_max - $final_min}]]
puts $fd [format "%-28s %8d" "tree cells swapped" [expr {[llength $swaps] - [llength $leaf_swaps]}]]
puts $fd "earliest [get_full_name $early_pin]"
puts $fd "latest [get_full_name $late_pin]"
close $fd
puts [format "clock trim: skew of clk at SS %.1f to %.1f ps with %d swaps" \
  [expr {$first_max - $first_min}] [expr {$final_max - $final_min}] [llength $swaps]]
