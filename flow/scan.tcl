source flow/load.tcl

read_views
read_timing_views
read_db $results/3_1_global_place.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# chain ports
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_inputs $index $bterm
  } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_outputs $index $bterm
  }
}
set chains [dict size $scan_inputs]
if {$chains != $::env(SCAN_CHAINS) || [dict size $scan_outputs] != $chains} {
  error "found $chains scan_in and [dict size $scan_outputs] scan_out ports, expected $::env(SCAN_CHAINS) of each"
}

# scan flops
# the reset synchronizers stay out of the chains, whatever flop they are built
# from, so that no chain passes or ends on a first stage.
set flops {}
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr left_out
    }
    continue
  }
  if {[string match *_reset_sync* [$inst getName]]} {
    incr left_out
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flop_count [llength $flops]
if {$flop_count < $chains} {
  error "only $flop_count scan flops for $chains chains"
}

# registers behind a generated clock
set divided_registers {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  foreach register [all_registers -cells -clock [sta::get_name $clock]] {
    dict set divided_registers [[sta::sta_to_db_inst $register] getName] 1
  }
}

# regions
# the block is cut into one strip of equal flop count per chain, west to east.
# each chain climbs the west half of its strip and comes back down the east
# half, so that both of its ends lie near the south edge with the scan pins.
set flops [lsort -integer -index 0 $flops]
set shortest [expr {$flop_count / $chains}]
set longer [expr {$flop_count % $chains}]
set order {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$shortest + ($chain < $longer ? 1 : 0)}]
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]

  # registers of the divided clock lead their chain, so that a chain crosses
  # between the clocks once, from clk_axi to clk. links the other way missed
  # hold by over 100 ps in the flow's two-corner session, where the divided
  # clock takes the slow corner's latency up to its gate.
  set divided {}
  set direct {}
  foreach flop [concat $west $east] {
    set inst [lindex $flop 2]
    if {[dict exists $divided_registers [$inst getName]]} {
      lappend divided $inst
    } else {
      lappend direct $inst
    }
  }
  dict set order $chain [concat $divided $direct]
}

# stitching
# SI leaves the flop's own D, to which placement tied it, and takes the QN of
# the flop before. SDFH has no Q, so every link inverts.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster $::env(SCAN_OUT_CELL)]
set wire_length {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[dict get $scan_inputs $chain] getNet]
  set last_x {}
  set length 0
  foreach flop [dict get $order $chain] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop QN]
    lassign [$flop getLocation] x y
    if {$last_x ne ""} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }
  dict set wire_length $chain [microns $length]

  # scan_out is held low outside test mode
  set port [dict get $scan_outputs $chain]
  set tie [$port getNet]
  $port disconnect
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set readers 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set out_net [odb::dbNet_create $block scan_out_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out_net
  $port connect $out_net
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# chain list
# one block per chain: a line with the chain, its ports and its length, then
# the flops from scan_in to scan_out, one instance a line.
set fd [open $results/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [dict get $order $chain]
  puts $fd "chain $chain [[dict get $scan_inputs $chain] getName] [[dict get $scan_outputs $chain] getName] [llength $members]"
  foreach flop $members {
    puts $fd [string map {\\ ""} [$flop getName]]
  }
}
close $fd

set fd [open $reports/3_2_scan.txt w]
puts $fd [format "%-24s %10d" "scan flops" $flop_count]
puts $fd [format "%-24s %10d" "flops left out" $left_out]
puts $fd [format "%-24s %10d" "chains" $chains]
puts $fd [format "%-24s %10d" "on a generated clock" [dict size $divided_registers]]
puts $fd ""
puts $fd [format "%-8s %8s %14s" chain flops "length um"]
dict for {chain members} $order {
  puts $fd [format "%-8d %8d %14.1f" $chain [llength $members] [dict get $wire_length $chain]]
}
close $fd

write_checkpoint 3_2_scan
