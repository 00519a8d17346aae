source flow/load.tcl

read_views
read_timing_views
read_db $results/2_4_pins.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# SDFH has only QN, like the DFFHQN that synthesis maps to. it has two pins
# more, so each flop is built anew under its own name. SI follows D until the
# chains are stitched, so that no tie net spans the block in placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  # the reset synchronizers stay plain flops: a scan link would give each
  # first stage a second load and a second source, which a synchronizer must not have
  if {[string match *_reset_sync.* [$inst getName]]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets D]
  incr swapped
}

# only the reset synchronizers stay unscanned.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [regexp {^(SDFH|ICG)} [$master getName]]} {
    continue
  }
  if {![string match DFFHQN* [$master getName]] || ![string match *_reset_sync.* [$inst getName]]} {
    error "[$inst getName] ([$master getName]) is left out of scan"
  }
}

# test enables of the inserted clock gates
set gates 0
foreach inst [$block getInsts] {
  if {![string match clock_gate_* [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  $enable disconnect
  $enable connect $test_mode
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  incr gates
}
set fd [open $reports/1_synth_cells.txt]
regexp -line {^inserted clock gates\s+(\d+)} [read $fd] -> inserted_gates
close $fd
if {$gates != $inserted_gates} {
  error "found $gates inserted clock gates, synthesis reported $inserted_gates"
}

read_constraints
check_constraints $reports/3_place_check_setup.txt
set_wire_parasitics
set_dont_use $::env(SYNTH_DONT_USE)

# channel density
# the channels between facing macros hold the registers of their way but also
# carry about 280 macro pins, so global placement may fill only part of them.
# the blockages go again afterwards, because the detailed placer takes every
# blockage as hard.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
set spaces {}
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  set west_box [[lindex $west 1] getBBox]
  set east_box [[lindex $east 1] getBBox]
  lappend spaces [list [expr {[$east_box xMin] - [$west_box xMax]}] $west_box $east_box]
}
set central [tcl::mathfunc::max {*}[lmap space $spaces {lindex $space 0}]]
set channel_blockages {}
foreach space $spaces {
  lassign $space width west_box east_box
  if {$width > 0 && $width < $central} {
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]]
    $blockage setMaxDensity $::env(CHANNEL_MAX_DENSITY)
    lappend channel_blockages $blockage
  }
}

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

set fd [open $reports/3_1_global_place.txt w]
puts $fd [format "%-24s %10d" "scan flops" $swapped]
puts $fd [format "%-24s %10d" "gates on test_mode" $gates]
close $fd

write_checkpoint 3_1_global_place
