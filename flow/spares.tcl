source flow/load.tcl

read_views
read_db $results/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# cells of a cluster
set cluster_cells {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  lappend cluster_cells $master
}
set tie_low [$db findMaster $::env(TIE_LOW_CELL)]
set tie_high [$db findMaster $::env(TIE_HIGH_CELL)]
if {$tie_low eq "NULL" || $tie_high eq "NULL"} {
  error "spares: no master $::env(TIE_LOW_CELL) or $::env(TIE_HIGH_CELL)"
}

# keep-out
# the axi_clk_en path from its port to u_clock_reset.axi_phase_q, the clk
# port with any tree buffer on its net, and the axi clock gate. the hold
# cells of the path come later, in the tree stage, beside its cells.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set sensitive {}
foreach port {axi_clk_en clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "spares: no port $port"
  }
  lappend sensitive [[lindex [$bterm getBPins] 0] getBBox]
}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    lappend sensitive [[$iterm getInst] getBBox]
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_reset.* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "spares: [llength $gates] clock gates in u_clock_reset, expected the axi gate alone"
}
lappend sensitive [[lindex $gates 0] getBBox]
set phase [$block findInst {u_clock_reset.axi_phase_q$_DFF_P_}]
if {$phase eq "NULL"} {
  error "spares: no u_clock_reset.axi_phase_q"
}
lappend sensitive [$phase getBBox]
set net [[$phase findITerm D] getNet]
while {[llength [$net getBTerms]] == 0} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [llength $sensitive] > 64} {
    error "spares: the axi_clk_en path does not reach its port"
  }
  lappend sensitive [[$driver getInst] getBBox]
  set net [[[$driver getInst] findITerm A] getNet]
}

set keep_out_margin [dbu $::env(SPARE_KEEP_OUT)]
set keep_out {}
foreach box $sensitive {
  lappend keep_out [list [expr {[$box xMin] - $keep_out_margin}] [expr {[$box yMin] - $keep_out_margin}] \
    [expr {[$box xMax] + $keep_out_margin}] [expr {[$box yMax] + $keep_out_margin}]]
}

proc in_keep_out {x0 y0 x1 y1} {
  foreach area $::keep_out {
    lassign $area kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      return 1
    }
  }
  return 0
}

# channels of the macro row
# free spans between the macros and their halos, narrower ones left out
set halo_x [dbu $::env(MACRO_HALO_X)]
set macro_top [$core yMin]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] - $halo_x}] [expr {[$box xMax] + $halo_x}]]
    set macro_top [expr {max($macro_top, [$box yMax] + [dbu $::env(MACRO_HALO_Y)])}]
  }
}
set channels {}
set left [$core xMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1
  if {$x0 - $left >= [dbu $::env(MIN_CHANNEL_ROW)]} {
    lappend channels [expr {($left + $x0) / 2}]
  }
  set left [expr {max($left, $x1)}]
}
if {[$core xMax] - $left >= [dbu $::env(MIN_CHANNEL_ROW)]} {
  lappend channels [expr {($left + [$core xMax]) / 2}]
}

# grid
# points at SPARE_PITCH, centred on the core. a point beside the macro row
# goes to the middle of the nearest channel, and one that lands where the row
# already has a cluster is dropped.
set pitch [dbu $::env(SPARE_PITCH)]
set columns [expr {round(double([$core dx]) / $pitch)}]
set rows [expr {round(double([$core dy]) / $pitch)}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set points {}
set reach [expr {$pitch / 4}]
set skipped {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$y_start + $row * $pitch}]
  set row_points {}
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + $column * $pitch}]
    if {$y < $macro_top} {
      set nearest ""
      foreach centre $channels {
        if {$nearest eq "" || abs($centre - $x) < abs($nearest - $x)} {
          set nearest $centre
        }
      }
      if {$nearest eq "" || $nearest in $row_points} {
        continue
      }
      set x $nearest
    }
    lappend row_points $x
    if {[in_keep_out [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]} {
      lappend skipped [format "grid point (%.2f, %.2f) in the keep-out" [microns $x] [microns $y]]
      continue
    }
    lappend points [list $x $y]
  }
}
set candidates [expr {[llength $points] + [llength $skipped]}]

# clusters
# every input is tied low but those of the NAND2 and AOI22, which are tied
# high, so that each output rests at a known level. the flops go on clk
# ahead of the tree, so that the tree builder hangs them on its register leaves.
set clock [[$block findBTerm clk] getNet]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clusters [dict create]
set index 0
foreach point $points {
  lassign $point x y
  set cluster [format %02d $index]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set high [odb::dbNet_create $block spare_${cluster}_high]
  set members {}
  set counts [dict create]
  foreach master [concat $tie_low $tie_high $cluster_cells] {
    set kind [string tolower [regsub {x[0-9p]+_ASAP7_75t_\w+$} [$master getName] ""]]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_[dict get $counts $kind]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        switch -- $kind tielo {$iterm connect $low} tiehi {$iterm connect $high}
      } elseif {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock
        } elseif {$kind in {nand2 aoi22}} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }
    lappend members $inst
  }

  # four rows of cells around the point, for the legalizer to start from
  set widths {0 0 0 0}
  set slot 0
  foreach inst $members {
    set lane [expr {$slot % 4}]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $pitch / 16 + [lindex $widths $lane]}] [expr {$y + ($lane - 2) * $site_height}]
    $inst setPlacementStatus PLACED
    lset widths $lane [expr {[lindex $widths $lane] + $width}]
    incr slot
  }
  dict set clusters $cluster [list $x $y $members]
  incr index
}
global_connect

# legal sites near each point, every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# a cluster that the legalizer took beyond a quarter pitch from its point,
# or into the keep-out, is taken out again
set removed {}
dict for {cluster entry} $clusters {
  lassign $entry x y members
  set problem ""
  foreach inst $members {
    set box [$inst getBBox]
    set distance [expr {max(abs(([$box xMin] + [$box xMax]) / 2 - $x), abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
    if {$distance > $reach} {
      set problem [format "%s placed %.2f um from the point" [$inst getName] [microns $distance]]
    } elseif {[in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set problem "[$inst getName] in the keep-out"
    }
  }
  if {$problem eq ""} {
    continue
  }
  lappend skipped [format "cluster %s at (%.2f, %.2f): %s" $cluster [microns $x] [microns $y] $problem]
  foreach inst $members {
    odb::dbInst_destroy $inst
  }
  foreach name {low high} {
    odb::dbNet_destroy [$block findNet spare_${cluster}_$name]
  }
  lappend removed $cluster
}
foreach cluster $removed {
  dict unset clusters $cluster
}

# fixed and kept out of every repair
# power pins are connected above, since global_connect passes such cells by.
# the tree stage lifts the mark from the flops while it moves their clock
# pins onto its leaves, which a do-not-touch cell refuses (ODB-0370).
set spares 0
dict for {cluster entry} $clusters {
  foreach inst [lindex $entry 2] {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    incr spares
  }
  foreach name {low high} {
    [$block findNet spare_${cluster}_$name] setDoNotTouch 1
  }
}
check_placement -verbose

# spacing of the placed clusters
set centres {}
dict for {cluster entry} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [lindex $entry 2] {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength [lindex $entry 2]]
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set nearest {}
foreach a $centres {
  set best ""
  foreach b $centres {
    if {$a ne $b} {
      set distance [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
  }
  if {$best ne ""} {
    lappend nearest $best
  }
}
if {[llength $nearest] == 0} {
  error "spares: fewer than two clusters placed"
}

utl::teeFileBegin $reports/3_3_spares.txt
puts [format "spare cells                  %d" $spares]
puts [format "clusters                     %d of %d grid points, %d cells each" [dict size $clusters] $candidates \
  [expr {[llength $cluster_cells] + 2}]]
puts [format "grid pitch                   %.2f um, %d columns, %d rows" [microns $pitch] $columns $rows]
puts [format "nearest cluster              %.2f to %.2f um" [microns [tcl::mathfunc::min {*}$nearest]] \
  [microns [tcl::mathfunc::max {*}$nearest]]]
foreach line $skipped {
  puts "not placed: $line"
}
utl::teeFileEnd

write_checkpoint 3_3_spares
