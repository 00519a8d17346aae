set options [dict create -placed "" -final "" -floorplan "" -settings flow/config.mk -pins flow/pins]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "FAIL usage: unknown option $name"
    exit 1
  }
  dict set options $name $value
}

# targets of the specification and the floorplan plan
set targets {
  CORE_ASPECT_RATIO 2.2
  CORE_UTILIZATION 46
  MAX_ROUTING_LAYER M7
  PIN_LAYER M5
  PIN_TRACK_STEP 4
  RENAMER_SHARE 74
  SLVT_MAX_SHARE 35
  SCAN_CHAINS 16
}
set aspect_tolerance 0.01
set utilization_tolerance 1.0
set pin_pitch 0.192

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "floorplan: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc microns {dbu} {
  return [expr {double($dbu) / $::dbu_per_micron}]
}

# settings
set settings {}
if {[catch {open [dict get $options -settings]} fd]} {
  result settings 0 "cannot read [dict get $options -settings]"
  finish
}
foreach line [split [read $fd] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $fd

foreach {name target} $targets {
  if {![dict exists $settings $name]} {
    result settings.$name 0 "not set"
  } elseif {[string is double -strict $target]} {
    set value [dict get $settings $name]
    result settings.$name [expr {[string is double -strict $value] && abs($value - $target) < 1e-9}] "$value, target $target"
  } else {
    result settings.$name [expr {[dict get $settings $name] eq $target}] "[dict get $settings $name], target $target"
  }
}
foreach name {MACRO_HALO_X MACRO_HALO_Y MIN_CHANNEL_ROW PLACE_DENSITY SLVT_MAX_SHARE} {
  if {![dict exists $settings $name]} {
    result settings.$name 0 "not set"
    finish
  }
}
set halo_x [dict get $settings MACRO_HALO_X]
set halo_y [dict get $settings MACRO_HALO_Y]
set min_row_beside_macro [dict get $settings MIN_CHANNEL_ROW]

# a routed database is given as -final and replaces the placed one
set routed [expr {[dict get $options -final] ne ""}]
set database [dict get $options [expr {$routed ? "-final" : "-placed"}]]
foreach file [list $database [dict get $options -floorplan]] {
  if {![file exists $file]} {
    result database 0 "cannot read $file"
    finish
  }
}

# starting utilization, from the floorplan before placement
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [dict get $options -floorplan]
set block [[$floorplan_db getChip] getBlock]
set dbu_per_micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
result utilization [expr {abs($utilization - [dict get $targets CORE_UTILIZATION]) <= $utilization_tolerance}] \
  [format "%.2f%% of the core at the start of placement, target %s%%" $utilization [dict get $targets CORE_UTILIZATION]]

# the placed or routed design from here on
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set target [dict get $targets CORE_ASPECT_RATIO]
foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  result outline.$name [expr {abs($ratio / $target - 1) <= $aspect_tolerance}] \
    [format "%.3f x %.3f um, ratio %.3f, target %s" [microns [$box dx]] [microns [$box dy]] $ratio $target]
  puts [format "FIGURE aspect_ratio_%s %.3f" $name $ratio]
}

# utilization and cell flavours
# fill and decap cells do not count. the limit lets the standard cells, taps
# included, fill the core outside the macros up to the placer's target
# density, for which placement was sized.
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_limit [expr {100.0 * ($macro_area + [dict get $settings PLACE_DENSITY] * ($core_area - $macro_area)) / $core_area}]
puts [format "FIGURE utilization_pct %.2f" $utilization]
result utilization.cells [expr {$utilization <= $utilization_limit}] [format \
  "cells, taps and macros take %.2f%% of the core, limit %.2f%% (macros and PLACE_DENSITY %s of the rest)" \
  $utilization $utilization_limit [dict get $settings PLACE_DENSITY]]

set slvt_share [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 100.0}]
set slvt_limit [dict get $settings SLVT_MAX_SHARE]
puts [format "FIGURE slvt_share_pct %.2f" $slvt_share]
result slvt.share [expr {$cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "%d of %d cells SLVT, %.2f%%, limit %s%%" $slvt_cells $cells $slvt_share $slvt_limit]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set path [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_predictor\.g_way\[(\d)\]\.g_bank\[(\d)\]\.u_sram\.u_macro$} $path -> way bank]} {
      set key [list [expr {2 * $way + $bank}] $bank $path]
    } elseif {[regexp {^u_store_site\.g_bank\[(\d)\]\.u_sram\.u_macro$} $path -> bank]} {
      set key [list [expr {8 + $bank}] $bank $path]
    } else {
      set key [list -1 0 $path]
    }
    lappend macros [list [[$inst getBBox] xMin] {*}$key $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
result macros.count [expr {[llength $macros] == 10}] "[llength $macros] macros, 10 planned"

set order {}
set grid [$tech getManufacturingGrid]
set legal 1
set row_ok 1
set previous ""
foreach macro $macros {
  lassign $macro x rank bank path inst
  lappend order $rank
  set box [$inst getBBox]
  set orient [expr {$bank == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $orient} {
    result macros.orientation 0 "$path is [$inst getOrient], planned $orient"
    set row_ok 0
  }
  if {[$box yMin] != [$core yMin]} {
    result macros.row 0 "$path stands at y [microns [$box yMin]], the core edge is at [microns [$core yMin]]"
    set row_ok 0
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER" && [$inst getPlacementStatus] ne "FIXED"} {
    result macros.fixed 0 "$path is [$inst getPlacementStatus]"
    set legal 0
  }
  foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$coordinate % $grid != 0} {
      result macros.grid 0 "$path is off the manufacturing grid"
      set legal 0
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    result macros.inside 0 "$path lies outside the core"
    set legal 0
  }
  if {$previous ne "" && [[$previous getBBox] xMax] > [$box xMin]} {
    result macros.overlap 0 "$path overlaps [$previous getName]"
    set legal 0
  }
  set previous $inst
}
result macros.legal $legal "fixed, on the manufacturing grid, inside the core, no overlap"
result macros.order [expr {$order eq {0 1 2 3 4 5 6 7 8 9}}] "west to east by way and bank: $order"
result macros.row $row_ok "one row on the south core edge, bank 0 MY and bank 1 R0"

# channels and the central gap
set gap_box [list [$core xMin] [$core xMin]]
if {[llength $macros] == 10} {
  set edges [list [$core xMin]]
  foreach macro $macros {
    set box [[lindex $macro end] getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
  lappend edges [$core xMax]
  set spaces {}
  foreach {west east} $edges {
    lappend spaces [microns [expr {$east - $west}]]
  }
  set channels [lmap index {1 3 5 7 9} {lindex $spaces $index}]
  set backs [lmap index {0 2 6 8 10} {lindex $spaces $index}]
  set gap [lindex $spaces 4]
  set ok 1
  foreach channel $channels {
    if {$channel - 2 * $halo_x < $min_row_beside_macro} {
      set ok 0
    }
  }
  result macros.channels $ok "[lmap c $channels {format %.2f $c}] um, rows of at least $min_row_beside_macro um inside the halos"
  result macros.flush [expr {[tcl::mathfunc::max {*}$backs] < 1e-6}] \
    "macro backs abut each other and the core's east and west edges"
  result macros.gap [expr {$gap >= 30.0}] [format "central gap %.2f um" $gap]
  set gap_box [list [expr {[lindex $edges 8]}] [expr {[lindex $edges 9]}]]
}

# keep-outs
set halo_x_dbu [expr {round($halo_x * $dbu_per_micron)}]
set halo_y_dbu [expr {round($halo_y * $dbu_per_micron)}]
set intruders 0
set macro_boxes [lmap macro $macros {[lindex $macro end] getBBox}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro_box $macro_boxes {
    if {[$box xMin] < [$macro_box xMax] + $halo_x_dbu && [$box xMax] > [$macro_box xMin] - $halo_x_dbu &&
        [$box yMin] < [$macro_box yMax] + $halo_y_dbu && [$box yMax] > [$macro_box yMin] - $halo_y_dbu} {
      incr intruders
    }
  }
}
result keepout.cells [expr {$intruders == 0}] "$intruders cells within the halo ($halo_x um beside, $halo_y um above) of a macro"

set halo_rows 0
set short_rows 0
set untapped_rows 0
set macro_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box yMax}]]
set tap_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict set tap_ends [$box yMin],[$box xMin] 1
    dict set tap_ends [$box yMin],[$box xMax] 1
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro_box $macro_boxes {
    if {[$box xMin] < [$macro_box xMax] + $halo_x_dbu && [$box xMax] > [$macro_box xMin] - $halo_x_dbu &&
        [$box yMin] < [$macro_box yMax] + $halo_y_dbu && [$box yMax] > [$macro_box yMin] - $halo_y_dbu} {
      incr halo_rows
    }
  }
  if {[$box yMin] < $macro_top + $halo_y_dbu} {
    if {[microns [$box dx]] < $min_row_beside_macro} {
      incr short_rows
    }
    if {![dict exists $tap_ends [$box yMin],[$box xMin]] || ![dict exists $tap_ends [$box yMin],[$box xMax]]} {
      incr untapped_rows
    }
  }
}
result keepout.rows [expr {$halo_rows == 0}] "$halo_rows rows within the halo of a macro"
result keepout.short_rows [expr {$short_rows == 0}] "$short_rows rows under $min_row_beside_macro um beside the macros"
result keepout.row_taps [expr {$untapped_rows == 0}] "$untapped_rows rows beside the macros without a tap at each end"

set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    incr hard
  }
}
result keepout.blockages [expr {$hard >= [llength $macros]}] "$hard hard placement blockages for [llength $macros] macros"

# pins
set pin_layer [$tech findLayer [dict get $targets PIN_LAYER]]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set step [dict get $targets PIN_TRACK_STEP]
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $pin_layer && [$wire getDY] > [$wire getDX]} {
        lappend straps [list [$wire xMin] [$wire xMax] [$pin_layer getSpacing [$wire getDX] [$wire getDY]]]
      }
    }
  }
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc read_order {file} {
  set pins {}
  if {[catch {open $file} fd]} {
    result pins.files 0 "cannot read $file"
    return {}
  }
  foreach line [split [read $fd] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend pins $line
    }
  }
  close $fd
  return $pins
}

set split [expr {[$core xMin] + round([$core dx] * [dict get $targets RENAMER_SHARE] / 100.0)}]
set listed {}
foreach {file side x_min x_max} [list \
    north_renamer.txt north [$core xMin] $split \
    north_load_store.txt north $split [$core xMax] \
    south.txt south [lindex $gap_box 0] [lindex $gap_box 1]] {
  set pins [read_order [file join [dict get $options -pins] $file]]
  set problems {}
  set previous ""
  foreach name $pins {
    lappend listed $name
    set box [pin_box $name]
    if {$box eq ""} {
      lappend problems "$name is not placed"
      continue
    }
    if {[$box getTechLayer] ne $pin_layer} {
      lappend problems "$name is on [[$box getTechLayer] getName]"
    }
    set edge [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    if {!$edge} {
      lappend problems "$name is not on the $side edge"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $x_min || $x > $x_max} {
      lappend problems "$name at [microns $x] um is outside [microns $x_min] to [microns $x_max] um"
    }
    set index [lsearch -sorted -integer -exact $tracks $x]
    if {$index < 0 || $index % $step != 0} {
      lappend problems "$name at [microns $x] um is not on every ${step}th track"
    }
    if {$previous ne "" && $x - $previous < round($pin_pitch * $dbu_per_micron)} {
      lappend problems "$name at [microns $x] um is not east of the pin before it by $pin_pitch um"
    }
    foreach strap $straps {
      lassign $strap strap_min strap_max spacing
      if {[$box xMax] + $spacing > $strap_min && [$box xMin] - $spacing < $strap_max} {
        lappend problems "$name at [microns $x] um meets a power strap"
      }
    }
    set previous $x
  }
  result pins.$file [expr {[llength $problems] == 0 && [llength $pins] > 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $pins] pins on the $side edge in order"}]
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
result pins.listed [expr {[lsort $listed] eq $ports}] "[llength [lsort -unique $listed]] pins listed for [llength $ports] ports"

# routing layers
set top_level [[$tech findLayer [dict get $targets MAX_ROUTING_LAYER]] getRoutingLevel]
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_level} {
    lappend above [$layer getName]
  }
}
result layers.tech [expr {[llength $above] == 0}] "routing layers above [dict get $targets MAX_ROUTING_LAYER]: [join $above]"
set high_tracks {}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getRoutingLevel] > $top_level} {
    lappend high_tracks [[$grid getTechLayer] getName]
  }
}
result layers.tracks [expr {[llength $high_tracks] == 0}] "tracks above [dict get $targets MAX_ROUTING_LAYER]: [join $high_tracks]"
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
result layers.grid [expr {$high_shapes == 0}] "$high_shapes supply shapes above [dict get $targets MAX_ROUTING_LAYER]"

# signal wires and vias
# after a via the decoder stands on the via's top layer, so a via counts there.
set decoder [odb::dbWireDecoder]
set shape_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set routed_nets 0
set high_wires 0
set undecoded 0
set highest 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode ni $shape_codes} {
      continue
    }
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} {
      incr undecoded
      continue
    }
    set level [$layer getRoutingLevel]
    set highest [expr {max($highest, $level)}]
    if {$level > $top_level} {
      incr high_wires
    }
  }
}
set highest_name [expr {$highest > 0 ? [[$tech findRoutingLayer $highest] getName] : "none"}]
puts "FIGURE highest_signal_layer $highest_name"
result layers.wires [expr {$high_wires == 0 && $undecoded == 0 && ($routed_nets > 0 || !$routed)}] \
  "$routed_nets routed nets, highest layer $highest_name, $high_wires wire and via shapes above [dict get $targets MAX_ROUTING_LAYER], $undecoded shapes without a layer"

# scan
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

# spare flops stay out of the chains, with SE on their cluster's tie-low cell
proc tie_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [[[$driver getInst] getMaster] getName]
    }
  }
  return ""
}

set plain {}
set scan 0
set wrong_enable 0
set gates 0
set wrong_test 0
set spare_flops {}
set spares_untied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
    set tie [tie_driver [$inst findITerm SE]]
    if {$tie eq "" || ![string match TIELO* $tie]} {
      incr spares_untied
    }
  } elseif {[string match SDFH* $master]} {
    incr scan
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      incr wrong_enable
    }
  } elseif {[string match ICG* $master]} {
    incr gates
    if {[source_port [$inst findITerm SE]] ne "test_mode"} {
      incr wrong_test
    }
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
      ![string match *_reset_sync.* [$inst getName]]} {
    lappend plain "[$inst getName] ($master)"
  }
}
result scan.flops [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan scan flops, [llength $plain] plain flops besides the reset synchronizers [lrange $plain 0 2]"
result scan.enable [expr {$wrong_enable == 0}] "$wrong_enable scan flops with SE not on scan_en"
result scan.clock_gates [expr {$wrong_test == 0 && $gates > 0}] "$gates clock gates, $wrong_test with SE not on test_mode"

# chains
# a chain is traced from scan_in through buffers and scan flops to the gate
# that holds scan_out low outside test mode.
proc chain_next {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set through [expr {[string match BUF* $master] || [string match HB* $master]}]
      if {[string match AND2* $master]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && $other ne $iterm && [source_port $other] eq "test_mode"} {
            set through 1
          }
        }
      }
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$through} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_count [dict get $targets SCAN_CHAINS]
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [chain_next [$bterm getNet]]] > 0} {
    incr stitched
  }
}
if {$stitched == 0 && !$routed} {
  puts "scan.chains: no chain is stitched in this database, so the chains are not checked"
  finish
}

set lengths {}
set complete 0
set problems {}
set synchronizers 0
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    set found [chain_next $net]
    if {[llength $found] != 1} {
      lappend problems "chain $chain reaches [llength $found] scan inputs or ports after $length flops"
      break
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at $item"
      } else {
        incr complete
      }
      break
    }
    if {[dict exists $members $item]} {
      lappend problems "chain $chain passes [$item getName] twice"
      break
    }
    dict set members $item 1
    incr length
    if {[string match *_reset_sync.* [$item getName]]} {
      incr synchronizers
    }
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at [$item getName], whose QN is open"
      break
    }
  }
  lappend lengths $length
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match *_reset_sync.* [$inst getName]] &&
      ![string match spare_* [$inst getName]] && ![dict exists $members $inst]} {
    incr unchained
  }
}
set spares_chained 0
foreach inst $spare_flops {
  if {[dict exists $members $inst]} {
    incr spares_chained
  }
}
puts "FIGURE scan_chains $complete"
puts "FIGURE scan_chain_shortest $shortest"
puts "FIGURE scan_chain_longest $longest"
result scan.chains [expr {[llength $problems] == 0 && $complete == $chain_count}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "$chain_count chains from scan_in to scan_out"}]
result scan.balance [expr {$longest - $shortest <= 1 && $shortest > 0}] "chains of $shortest to $longest flops"
result scan.synchronizers [expr {$synchronizers == 0}] "$synchronizers reset synchronizer flops in the chains"
result scan.coverage [expr {$unchained == 0}] "$unchained scan flops outside the chains"
result scan.spares [expr {$spares_untied == 0 && $spares_chained == 0}] \
  "[llength $spare_flops] spare flops, $spares_untied with SE not on a tie-low cell, $spares_chained in the chains"

finish
