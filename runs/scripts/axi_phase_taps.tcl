# what-if for the clock tap of u_clock_reset.axi_phase_q on the routed block.
# run from the project's root on a finished build, once per corner:
#   TAP_CORNER=SS make openroad SCRIPT=runs/scripts/axi_phase_taps.tcl NUM_THREADS=2
#   TAP_CORNER=FF make openroad SCRIPT=runs/scripts/axi_phase_taps.tcl NUM_THREADS=2
# one corner in a session, the functional SDC read after the tree (so the
# budget's reference pin is chosen as sign-off chooses it), 6_final.spef.
# the register's clock pin is moved to each tap in turn: the nets above its
# leaf in the register tree, and the net that clocks the axi gate with none to
# four BUFx12 buffers beside the register. moved pins and new nets have no
# extracted parasitics, so each figure lacks the few ps of the new wire.
# nothing is written back.
source flow/load.tcl
set corner $::env(TAP_CORNER)
read_views
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
  read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set block [ord::get_db_block]
set register [$block findInst {u_clock_reset.axi_phase_q$_DFF_P_}]
set gate [$block findInst u_clock_reset.u_axi_gate.u_icg]
if {$register eq "NULL" || $gate eq "NULL"} {
  error "axi phase register or axi clock gate not found"
}
set clock_iterm [$register findITerm CLK]
set data_pin [get_pins {u_clock_reset.axi_phase_q$_DFF_P_/D}]
set clock_pin [get_pins {u_clock_reset.axi_phase_q$_DFF_P_/CLK}]

proc show {label} {
  sta::worst_slack_cmd max
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$::clock_pin vertices] 0] rise] clk]
  puts [format "tap %-30s clock %6.1f ps  setup %7.1f ps  hold %7.1f ps" $label \
    [expr {[lindex $arrival 1] * 1e12}] [get_property $::data_pin slack_max] [get_property $::data_pin slack_min]]
}

puts "corner $corner"
# the data path, cell by cell, from the register back to the port
set iterm [$register findITerm D]
set cells {}
while {1} {
  set driver NULL
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "NULL"} {
    break
  }
  set cells [linsert $cells 0 $driver]
  set iterm [$driver findITerm A]
}
sta::worst_slack_cmd max
foreach cell $cells {
  set name [$cell getName]
  set late [expr {[get_property [get_pins $name/Y] arrival_max_fall] - [get_property [get_pins $name/A] arrival_max_fall]}]
  set early [expr {[get_property [get_pins $name/Y] arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall]}]
  puts [format "data cell %-12s %-20s late %5.1f ps  early %5.1f ps" $name [[$cell getMaster] getName] $late $early]
}
show "leaf [[$clock_iterm getNet] getName]"

# nets above the leaf
set net [$clock_iterm getNet]
for {set level 1} {$level <= 5} {incr level} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    break
  }
  set net [[$driver findITerm A] getNet]
  $clock_iterm disconnect
  $clock_iterm connect $net
  show "up $level [$net getName]"
}

# the axi gate's clock net, then buffers beside the register
set net [[$gate findITerm CLK] getNet]
$clock_iterm disconnect
$clock_iterm connect $net
show "gate+0 [$net getName]"
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
lassign [$register getLocation] x y
for {set count 1} {$count <= 4} {incr count} {
  set buffer [odb::dbInst_create $block $master tap_buffer_$count]
  set output [odb::dbNet_create $block tap_net_$count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $clock_iterm disconnect
  $clock_iterm connect $output
  set net $output
  show "gate+$count"
}
