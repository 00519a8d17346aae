source flow/load.tcl

# release 1.0's routed database
read_views
read_db $::env(RELEASE_RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set release $::env(RELEASE_RESULTS_DIR)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# every added cell and every net whose pins change is listed, for placement,
# hold repair and routing
set added {}
set touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# each new cell starts at the place and orientation of an existing cell, its
# anchor, which are kept when the cell is made, since fillers go later
set anchors [dict create]
proc add_cell {master_name name anchor} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::added $inst
  dict set ::anchors $name [list {*}[$anchor getLocation] [$anchor getOrient]]
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the placed standard cell nearest to a point, fillers and macros left out
set standard_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && [$inst isPlaced]} {
    lappend standard_cells $inst [centre $inst]
  }
}
proc nearest_cell {point} {
  set best ""
  foreach {inst place} $::standard_cells {
    set d [distance $place $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# a new wire from a cell near one point to loads near another is cut into
# segments of at most ECO1_SEGMENT um by buffers on the straight line between
# them, so that its slew stays within the limit at SS. the net that reaches
# the far end is returned.
proc repeat {net from to prefix} {
  set length [distance $from $to]
  set segments [expr {int(ceil(double($length) / [dbu $::env(ECO1_SEGMENT)]))}]
  lassign $from fx fy
  lassign $to tx ty
  for {set i 1} {$i < $segments} {incr i} {
    set point [list [expr {$fx + ($tx - $fx) * $i / $segments}] [expr {$fy + ($ty - $fy) * $i / $segments}]]
    set buffer [add_cell $::env(ECO1_REPEATER) ${prefix}_repeater_$i [nearest_cell $point]]
    connect $buffer A $net
    set net [add_net ${prefix}_repeater_${i}_y]
    connect $buffer Y $net
  }
  return $net
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# the driver of a net, and its only other pin if it has one load
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# scan chains
# the release's chain list gives each chain's order from scan_in to scan_out.
# a new flop is linked in after a flop of the same clock leaf, in a chain of
# 504 flops, so that the chains stay within one flop of each other.
set chains [dict create]
set chain_of [dict create]
set fd [open $release/4_cts_scan_chains.txt]
foreach line [split [string trim [read $fd]] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out count]} {
    dict set chains $chain [list $scan_in $scan_out {}]
    continue
  }
  lassign [dict get $chains $chain] scan_in scan_out members
  dict set chains $chain [list $scan_in $scan_out [concat $members [list $line]]]
  dict set chain_of $line $chain
}
close $fd
set chain_lengths {}
dict for {chain entry} $chains {
  lappend chain_lengths [llength [lindex $entry 2]]
}
set short_length [tcl::mathfunc::min {*}$chain_lengths]
set used_chains {}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc link_into_chain {flop reference} {
  set leaf [pin_net $reference CLK]
  lassign [$reference getLocation] rx ry
  set best ""
  foreach iterm [loads_of $leaf] {
    set candidate [$iterm getInst]
    set name [plain_name $candidate]
    if {![dict exists $::chain_of $name]} {
      continue
    }
    set chain [dict get $::chain_of $name]
    if {[llength [lindex [dict get $::chains $chain] 2]] != $::short_length || $chain in $::used_chains} {
      continue
    }
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no flop of a $::short_length-flop chain on the clock leaf [$leaf getName]"
  }

  # the new flop takes the scan input of the neighbour's successor, hold
  # buffers included, and drives that input from its functional output
  set chain [dict get $::chain_of [plain_name $best]]
  lappend ::used_chains $chain
  lassign [dict get $::chains $chain] scan_in scan_out members
  set index [lsearch -exact $members [plain_name $best]]
  if {$index + 1 < [llength $members]} {
    set next [find_inst [string map {[ \\[ ] \\]} [lindex $members [expr {$index + 1}]]]]
    set next_pin SI
  } else {
    set next [find_inst scan_out_gate_$chain]
    set next_pin A
  }
  set link [pin_net $next $next_pin]
  connect $flop SI $link
  connect $next $next_pin [pin_net $flop QN]
  connect $flop SE [pin_net $best SE]
  connect $flop CLK $leaf
  dict set ::chains $chain [list $scan_in $scan_out [linsert $members [expr {$index + 1}] [plain_name $flop]]]
  return $best
}

# axi register file: CTRL bit 2
# the new register is built as a copy of CTRL.all_stores (bit 1), whose
# next-state cone differs only in its write-data bit
set all_stores [find_inst {cfg_all_stores$_SDFFE_PP0P_}]
set all_stores_true [$block findNet cfg_all_stores]
if {$all_stores_true eq "NULL"} {
  error "eco: no net cfg_all_stores"
}
set write_data_1 [pin_net [find_inst {u_csr.write_data\[1\]$_DFF_P_}] QN]
set write_data_2 [pin_net [find_inst {u_csr.write_data\[2\]$_DFF_P_}] QN]

set disable [add_cell [[$all_stores getMaster] getName] {cfg_rsp_pair_disable$_SDFFE_PP0P_} $all_stores]
set disable_q [add_net cfg_rsp_pair_disable_n]
connect $disable QN $disable_q
# the true bit feeds its own write cone and read gate beside it and, through
# repeaters, the core copy across the block
set disable_inverter [add_cell INVx2_ASAP7_75t_L eco1_cfg_rsp_pair_disable_inv $all_stores]
set disable_true [add_net cfg_rsp_pair_disable]
connect $disable_inverter A $disable_q
connect $disable_inverter Y $disable_true

# the cone is copied cell by cell from the register's D pin back to nets
# that other logic shares, with the bit's own output and write data swapped
set substitutes [dict create [$all_stores_true getName] $disable_true [$write_data_1 getName] $write_data_2]
proc copy_cone {net prefix} {
  if {[llength $::added] > 12} {
    error "eco: the copied cone of the CTRL register grows past 12 cells"
  }
  if {[dict exists $::substitutes [$net getName]]} {
    return [dict get $::substitutes [$net getName]]
  }
  set driver [driver_of $net]
  set inst [$driver getInst]
  if {[llength [loads_of $net]] != 1 || [[$inst getMaster] isSequential]} {
    return $net
  }
  set copy [add_cell [[$inst getMaster] getName] ${prefix}_[llength $::added] $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    connect $copy [[$iterm getMTerm] getName] [copy_cone [$iterm getNet] $prefix]
  }
  set output [add_net [$copy getName]_y]
  connect $copy [[$driver getMTerm] getName] $output
  return $output
}
connect $disable D [copy_cone [pin_net $all_stores D] eco1_ctrl_write]
set axi_neighbour [link_into_chain $disable $all_stores]

# read-back of bit 2
# bit 1 of the read data takes CTRL.all_stores through one gate that also
# decodes the CTRL address. a copy of that gate with bit 2 is ORed into the
# read value of bit 2, which the read mux gives as 0 for CTRL.
set read_term ""
foreach iterm [loads_of $all_stores_true] {
  set inst [$iterm getInst]
  if {[string match AND3* [[$inst getMaster] getName]]} {
    set read_term $inst
  }
}
if {$read_term eq ""} {
  error "eco: no CTRL read gate on cfg_all_stores"
}
set read_copy [add_cell [[$read_term getMaster] getName] eco1_ctrl_read_2 $read_term]
foreach iterm [$read_term getITerms] {
  if {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    if {$net eq $all_stores_true} {
      set net $disable_true
    }
    connect $read_copy [[$iterm getMTerm] getName] $net
  }
}
set read_ctrl [add_net eco1_ctrl_read_2_y]
connect $read_copy Y $read_ctrl

set read_data [find_inst {axi_rdata\[2\]$_SDFFE_PP0P_}]
set read_gate [[driver_of [pin_net $read_data D]] getInst]
set read_mux ""
foreach iterm [$read_gate getITerms] {
  if {[$iterm isInputSignal] && [[[driver_of [$iterm getNet]] getInst] getMaster] ne "NULL"} {
    set candidate [[driver_of [$iterm getNet]] getInst]
    if {[string match AO32* [[$candidate getMaster] getName]]} {
      set read_mux $candidate
    }
  }
}
if {$read_mux eq ""} {
  error "eco: the read data of bit 2 has no AO32 mux"
}
# the OR stands at the driver of the read value, since the read-data
# register and its mux lie beside the axi_clk_en path
set read_value [pin_net $read_mux B2]
set read_or [add_cell OR2x2_ASAP7_75t_L eco1_read_value_2 [[driver_of $read_value] getInst]]
connect $read_or A $read_value
connect $read_or B $read_ctrl
set read_value_new [add_net eco1_read_value_2_y]
connect $read_or Y $read_value_new
connect $read_mux B2 $read_value_new

# core copy, sampled at every clk edge as the registered pair_enable is
# pair_enable_q stands in the central gap beside the clk trunk, so the copy
# goes to the flop of an ungated register leaf nearest to the six stage 2
# registers that it gates, in a chain that the axi bit did not take
set pair_enable [find_inst {u_group.u_group_in.pair_enable_q$_DFF_P_}]
set sum_x 0
set sum_y 0
for {set slot 0} {$slot < 6} {incr slot} {
  lassign [[find_inst "u_group.u_group_in.s2_load_predicted\\\[$slot\\\]\$_DFF_P_"] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set target_x [expr {$sum_x / 6}]
set target_y [expr {$sum_y / 6}]
set core_reference ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $chain_of [plain_name $inst]]} {
    continue
  }
  set chain [dict get $chain_of [plain_name $inst]]
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL" || ![string match clknet_leaf_*_clk_regs [$leaf getName]]
      || [llength [lindex [dict get $chains $chain] 2]] != $short_length || $chain in $used_chains} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$core_reference eq "" || $distance < $core_distance} {
    set core_reference $inst
    set core_distance $distance
  }
}
set core_disable [add_cell [[$pair_enable getMaster] getName] {u_group.u_group_in.rsp_pair_disable_q$_DFF_P_} $core_reference]
connect $core_disable D [repeat $disable_true [centre $all_stores] [centre $core_reference] eco1_cfg_rsp_pair_disable]
set core_disable_n [add_net u_group.u_group_in.rsp_pair_disable_q_n]
connect $core_disable QN $core_disable_n
set core_neighbour [link_into_chain $core_disable $core_reference]

# load prediction of each slot
# the stage 1 term that registers into s2_load_predicted is ANDed with
# (not disabled or base not RSP). base_valid is already in the term, since a
# pairable access has a base. RSP is 4, so the base is not RSP when bit 3, 1
# or 0 is set or bit 2 is clear. each slot's OR4 stands beside the flop of
# its base bit 2, and reads the other bits through inverters of its own
# beside their flops: release 1.0's nets of those bits are left as they are.
# the OR4's output reaches the stage 2 register through repeaters.
proc base_flop {bit} {
  return [find_inst "u_group.u_group_in.in_base\\\[$bit\\\]\$_DFF_P_"]
}

proc true_base {bit gate_anchor} {
  set flop [base_flop $bit]
  set far [expr {[distance [centre $flop] [centre $gate_anchor]] > [dbu $::env(ECO1_NEAR)]}]
  set inverter [add_cell [expr {$far ? "INVx2_ASAP7_75t_L" : "INVx1_ASAP7_75t_L"}] eco1_in_base_${bit}_inv $flop]
  connect $inverter A [pin_net $flop QN]
  set net [add_net eco1_in_base_${bit}]
  connect $inverter Y $net
  return [repeat $net [centre $flop] [centre $gate_anchor] eco1_in_base_${bit}]
}

for {set slot 0} {$slot < 6} {incr slot} {
  set base [expr {4 * $slot}]
  set bit_2 [base_flop [expr {$base + 2}]]
  set not_rsp [add_cell OR4x2_ASAP7_75t_L eco1_base_not_rsp_$slot $bit_2]
  connect $not_rsp A [true_base [expr {$base + 3}] $bit_2]
  connect $not_rsp B [pin_net $bit_2 QN]
  connect $not_rsp C [true_base [expr {$base + 1}] $bit_2]
  connect $not_rsp D [true_base $base $bit_2]
  set not_rsp_net [add_net eco1_base_not_rsp_${slot}_y]
  connect $not_rsp Y $not_rsp_net

  set predicted [find_inst "u_group.u_group_in.s2_load_predicted\\\[$slot\\\]\$_DFF_P_"]
  set term [pin_net $predicted D]
  set gate [add_cell OA21x2_ASAP7_75t_L eco1_load_predicted_$slot $predicted]
  connect $gate A1 $core_disable_n
  connect $gate A2 [repeat $not_rsp_net [centre $bit_2] [centre $predicted] eco1_base_not_rsp_$slot]
  connect $gate B $term
  set gated [add_net eco1_load_predicted_${slot}_y]
  connect $gate Y $gated
  connect $predicted D $gated
}

# power pins of the new cells
global_connect
puts "eco: [llength $added] cells added, [dict size $touched] nets touched"
puts "eco: CTRL bit 2 linked after [plain_name $axi_neighbour], the core copy after [plain_name $core_neighbour]"

# placement
# each new cell starts on its anchor and is legalized with every placed cell
# held. fillers come out first and go back in the final stage.
remove_fillers
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
  lassign [dict get $anchors [$inst getName]] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# keep-out of the central gap
# the gap of the macro row holds the AXI register file, whose flops the new
# CTRL bit must sit beside, and also the axi_clk_en path, the clk root and
# the AXI clock gate. no new cell may stand within KEEP_OUT um of those: the
# ports, every cell from axi_clk_en to the gate and the first cells of clk.
set keep_out_margin [dbu $::env(ECO1_KEEP_OUT)]
set sensitive {}
foreach port {axi_clk_en clk} {
  set bterm [$block findBTerm $port]
  lappend sensitive [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    lappend sensitive [[$iterm getInst] getBBox]
  }
}
set gate [find_inst u_clock_reset.u_axi_gate.u_icg]
set phase [find_inst {u_clock_reset.axi_phase_q$_DFF_P_}]
lappend sensitive [$gate getBBox] [$phase getBBox]
set net [pin_net $phase D]
while {[llength [$net getBTerms]] == 0} {
  set buffer [[driver_of $net] getInst]
  lappend sensitive [$buffer getBBox]
  set net [pin_net $buffer A]
}
set keep_out {}
foreach box $sensitive {
  lappend keep_out [list [expr {[$box xMin] - $keep_out_margin}] [expr {[$box yMin] - $keep_out_margin}] \
    [expr {[$box xMax] + $keep_out_margin}] [expr {[$box yMax] + $keep_out_margin}]]
}
set fd [open $results/7_eco1_keep_out.txt w]
foreach area $keep_out {
  puts $fd $area
}
close $fd

set report [open $reports/7_eco1_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set inside 0
  foreach area $keep_out {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set inside 1
    }
  }
  puts $report [format "%-48s %-24s %9.3f %9.3f%s" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y] [expr {$inside ? "  in the keep-out" : ""}]]
  if {$inside} {
    close $report
    error "eco: [$inst getName] stands within $::env(ECO1_KEEP_OUT) um of the axi_clk_en path, the clk root or the AXI gate"
  }
}
close $report

# chain list of the eco
set fd [open $results/scan_chains.txt w]
dict for {chain entry} $chains {
  lassign $entry scan_in scan_out members
  puts $fd "chain $chain $scan_in $scan_out [llength $members]"
  foreach name $members {
    puts $fd $name
  }
}
close $fd

# nets for the router and cells for the hold repair
set fd [open $results/7_eco1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $fd $name
}
close $fd
set fd [open $results/7_eco1_cells.txt w]
foreach inst $added {
  puts $fd [$inst getName]
}
close $fd
write_checkpoint 7_eco1_placed

# hold on the new paths at FF, then the route, each in a session of its own
exec [info nameofexecutable] -no_splash -no_init -exit -threads $::env(NUM_THREADS) eco/eco1_hold.tcl >@ stdout 2>@ stderr
exec [info nameofexecutable] -no_splash -no_init -exit -threads $::env(NUM_THREADS) eco/eco1_route.tcl >@ stdout 2>@ stderr
