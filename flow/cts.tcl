source flow/load.tcl
source flow/corners.tcl
source flow/hold.tcl
source flow/clock_wires.tcl
source flow/clock_balance.tcl

read_views
read_corner_views
read_db $results/3_3_spares.odb
read_constraints
set_wire_parasitics
set_clock_wire_rc
set_dont_use $::env(SYNTH_DONT_USE)
set block [ord::get_db_block]

# macro clock pins
# the tree builder would give the macros a tree of their own, balanced apart
# from the registers. their clock pins are taken off before the tree is built
# and hung on the register tree after it.
sta::worst_slack -max
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
    }
  }
}
foreach entry $macro_clocks {
  [lindex $entry 0] disconnect
}
if {[llength $macro_clocks] == 0} {
  error "found no macro clock pins"
}

# clock tree
# one tree from clk through the axi clock gate and the inserted gates, in
# buffers of the first flavour, with wires estimated as set_clock_wire_rc
# gives them.
# the builder leaves a gated net of up to 200 sinks unclustered and splits it
# only down to 15 sinks a leaf. each store-file entry gate drives 56 flops
# spread across the store file, and leaves of that size ran to 94 ps of slew
# at TT, so a design fanout limit, which the builder also takes as its leaf
# size, is held while the tree is built.
# spare flops
# the tree builder moves their clock pins onto its leaves, which a
# do-not-touch cell refuses (ODB-0370), so their mark is lifted until every
# register is on its leaf
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

set_max_fanout $::env(CTS_MAX_FANOUT) [current_design]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets
set_max_fanout 1000000 [current_design]

# gate padding
# the tree builder pads the clock input of the axi clock gate with a chain of
# delay buffers, which clocks the registers behind that gate and its nested
# gate some 200 ps after all others (about 250 ps of hold lost at both
# corners on the crossings). a chain of delay buffers that feeds a clock gate
# alone is taken out again.
set unpadded 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match delaybuf_* [$driver getName]]} {
      break
    }
    lappend chain [list $driver $net]
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $net
  foreach link $chain {
    lassign $link buffer output
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr unpadded
  }
}

# macros on the register tree
# each macro gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer of its clock, so that it sits at the
# depth of the registers. on a leaf net itself the macro pin's load slowed
# that leaf by about 50 ps and left 80 ps of slew at the pin.
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set macro_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set best ""
  foreach leaf [tree_leaves $root] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {$best eq ""} {
    set parent $root
  } else {
    set parent [[[[lindex $best 1] getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
set macro_buffers $index

# registers on inner buffers
# the builder now and then hangs a register on a buffer that also drives
# buffers, a level above the leaves. such a register was clocked 19 ps before
# any other at SS and alone took the skew of clk from 49 to 67 ps. it is moved
# to the nearest leaf below that buffer.
set tree_buffers [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]

# the builder's dummy loads are buffers with no output net
proc tree_buffer {inst} {
  return [expr {[[$inst getMaster] getName] in $::tree_buffers && [[$inst findITerm Y] getNet] ne "NULL"
    && ![string match clkbuf_macro_* [$inst getName]]}]
}

# loads of a net: tree buffers and registers, gates, macros and dummy loads aside
proc tree_loads {net} {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[tree_buffer $load]} {
      lappend buffers $load
    } elseif {[[$load getMaster] isSequential] && ![string match ICG* $master] && ![[$load getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  return [list $buffers $registers]
}

# leaf nets below a tree buffer, each with its driver
proc register_leaves {driver} {
  set net [[$driver findITerm Y] getNet]
  lassign [tree_loads $net] buffers registers
  if {[llength $buffers] == 0 && [llength $registers] > 0} {
    return [list [list $net $driver]]
  }
  set leaves {}
  foreach buffer $buffers {
    lappend leaves {*}[register_leaves $buffer]
  }
  return $leaves
}

set lifted 0
foreach inst [$block getInsts] {
  if {![tree_buffer $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [tree_loads $net] buffers registers
  if {[llength $buffers] == 0 || [llength $registers] == 0} {
    continue
  }
  set leaves [register_leaves $inst]
  if {[llength $leaves] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_driver
      lassign [$leaf_driver getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf_net]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    puts "register [[$iterm getInst] getName] moved to leaf [[lindex $best 1] getName]"
    incr lifted
  }
}

foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# scan order by leaf
# the chains were stitched by location before the tree was built, and two
# thirds of their links then joined flops on different leaves, whose clocks
# differ by up to 70 ps at FF. those links took about 5,500 of the hold
# buffers. each chain keeps its flops, now taken leaf by leaf in the order in
# which the chain first met each leaf, nearest flop first within a leaf.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# a buffer or inverter that placement put on a scan link and that now drives
# nothing is removed, with any before it that then drive nothing
proc remove_unloaded {net} {
  while {$net ne "NULL" && [net_loads $net] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set flops_by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops_by_name [string map {\\ ""} [$inst getName]] $inst
  }
}
set fd [open $results/scan_chains.txt]
set chain_lines [split [string trim [read $fd]] "\n"]
close $fd
set chain_order {}
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out count]} {
    dict set chain_order $chain [list $scan_in $scan_out {}]
    continue
  }
  if {![dict exists $flops_by_name $line]} {
    error "scan flop $line of chain $chain is not in the database"
  }
  set inst [dict get $flops_by_name $line]
  set entry [dict get $chain_order $chain]
  dict set chain_order $chain [list [lindex $entry 0] [lindex $entry 1] [concat [lindex $entry 2] [list $inst]]]
}

set links_before 0
set links_after 0
set same_before 0
set same_after 0
set length_before 0
set length_after 0
set scan_out_gates {}
dict for {chain entry} $chain_order {
  lassign $entry scan_in scan_out members
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [clock_leaf $inst] $inst
  }
  set order {}
  lassign [[lindex $members 0] getLocation] x y
  dict for {leaf flops} $groups {
    while {[llength $flops] > 0} {
      set best 0
      set best_distance ""
      set index 0
      foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $flops $best]
      set flops [lreplace $flops $best $best]
      lappend order $flop
      lassign [$flop getLocation] x y
    }
  }
  foreach {list counter same length} {members links_before same_before length_before order links_after same_after length_after} {
    set previous ""
    foreach flop [set $list] {
      if {$previous ne ""} {
        incr $counter
        if {[clock_leaf $flop] eq [clock_leaf $previous]} {
          incr $same
        }
        lassign [$flop getLocation] x1 y1
        lassign [$previous getLocation] x0 y0
        set $length [expr {[set $length] + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $flop
    }
  }

  # stitch in the new order
  set previous [[$block findBTerm $scan_in] getNet]
  set released {}
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      lappend released $old
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set gate [$block findInst scan_out_gate_$chain]
  set gate_input [$gate findITerm A]
  if {[$gate_input getNet] ne $previous} {
    set old [$gate_input getNet]
    $gate_input disconnect
    $gate_input connect $previous
    lappend released $old
  }
  foreach net $released {
    remove_unloaded $net
  }
  dict set chain_order $chain [list $scan_in $scan_out $order]
}

set fd [open $results/4_cts_scan_chains.txt w]
dict for {chain entry} $chain_order {
  lassign $entry scan_in scan_out members
  puts $fd "chain $chain $scan_in $scan_out [llength $members]"
  foreach flop $members {
    puts $fd [string map {\\ ""} [$flop getName]]
  }
}
close $fd
puts [format "scan order: links on one leaf %d of %d before, %d of %d after; length %.0f um before, %.0f um after" \
  $same_before $links_before $same_after $links_after [microns $length_before] [microns $length_after]]

write_db $results/4_1_cts_tree.odb

# timing after the tree
read_built_constraints
estimate_parasitics -placement

# balance
# routed and extracted, the first full pass of release 1.2 read clk at SS
# from 309.0 to 376.6 ps (67.6 ps of skew against the plan's 60), with the
# override output registers behind the clock gates on the north edge
# earliest, as the tree stage's estimate had them. tree cells are swapped by
# flavour until the estimated spread is within CTS_CLOCK_SKEW, which leaves
# room for the spread to grow once the tree is routed.
set clock_sinks [clock_balance_sinks]
lassign [clock_spread $clock_sinks] balance_min balance_max
set balance_swaps [balance_clock $clock_sinks $::env(CTS_CLOCK_SKEW) "clock balance" {estimate_parasitics -placement}]
lassign [clock_spread $clock_sinks] balanced_min balanced_max balance_early balance_late
puts [format "clock balance: clk %.1f to %.1f ps (%.1f ps) before, %.1f to %.1f ps (%.1f ps) after %d swaps" \
  $balance_min $balance_max [expr {$balance_max - $balance_min}] \
  $balanced_min $balanced_max [expr {$balanced_max - $balanced_min}] [llength $balance_swaps]]

utl::teeFileBegin $reports/4_cts_before_repair.txt
report_clock_skew -setup -digits 1
report_corner_slack
utl::teeFileEnd

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_hold_both_corners -placement

# legal placement
# no optimize_mirroring: it flipped three cells differently in two runs on
# the same placed database, and the runs then parted at global route
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
utl::teeFileBegin $reports/4_cts.txt
report_design_area
puts "delay buffers taken out   $unpadded"
puts "macro clock buffers       $macro_buffers"
puts "registers moved to leaves $lifted"
puts "scan links on one leaf    $same_after of $links_after ($same_before before)"
puts [format "clk spread before balance %.1f ps (%.1f to %.1f)" [expr {$balance_max - $balance_min}] $balance_min $balance_max]
puts [format "clk spread after balance  %.1f ps (%.1f to %.1f)" [expr {$balanced_max - $balanced_min}] $balanced_min $balanced_max]
puts "tree cells swapped        [llength $balance_swaps]"
puts "earliest sink             [get_full_name $balance_early]"
puts "latest sink               [get_full_name $balance_late]"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -clocks clk -digits 1
report_corner_slack
report_checks -path_delay max -scenes ss -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes ff -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1
utl::teeFileEnd

write_checkpoint 4_cts
repair_hold_axi_at_ff 4_cts
