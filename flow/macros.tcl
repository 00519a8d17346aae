source flow/load.tcl

read_views
read_db $results/2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set site_width [microns [[lindex [$block getRows] 0] getSpacing]]

# macros by master and instance path
set sram_names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set path [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {^u_predictor\.g_way\[(\d)\]\.g_bank\[(\d)\]\.u_sram\.u_macro$} $path -> way bank]} {
    dict set sram_names predictor_$way$bank $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {^u_store_site\.g_bank\[(\d)\]\.u_sram\.u_macro$} $path -> bank]} {
    dict set sram_names store_site_$bank $inst
  } else {
    error "macro $path ($master) has no place in the row"
  }
}

# five facing pairs from west to east, bank 0 mirrored so that the pins of
# both banks face the channel between them. the central gap takes the south pins.
set pairs {predictor_0 predictor_1 gap predictor_2 predictor_3 store_site_}
set row_width 0.0
set pair_count 0
foreach pair $pairs {
  if {$pair eq "gap"} {
    set row_width [expr {$row_width + $::env(MACRO_GAP)}]
    continue
  }
  incr pair_count
  foreach bank {0 1} {
    if {![dict exists $sram_names $pair$bank]} {
      error "macro $pair$bank is missing"
    }
    set row_width [expr {$row_width + [microns [[[dict get $sram_names $pair$bank] getMaster] getWidth]]}]
  }
}
if {[dict size $sram_names] != 2 * $pair_count} {
  error "found [dict size $sram_names] macros for $pair_count pairs"
}

# the row's slack goes to the channels. where the core is too narrow for that,
# the channels keep rows of the minimum width and the central gap gives way.
# macro edges are off the site grid, so cut rows lose up to a site at each end.
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set channel [expr {$site_width * floor(($core_x1 - $core_x0 - $row_width) / $pair_count / $site_width)}]
set narrowest [expr {$site_width * (ceil(($::env(MIN_CHANNEL_ROW) + 2 * $halo_x) / $site_width - 1e-9) + 2)}]
set channel [expr {max($channel, $narrowest)}]
set gap [expr {$core_x1 - $core_x0 - $row_width + $::env(MACRO_GAP) - $pair_count * $channel}]
if {$gap < $::env(MACRO_GAP_MIN)} {
  error [format "the central gap is %.2f um, under %s um, with channels of %.2f um" $gap $::env(MACRO_GAP_MIN) $channel]
}

proc place_pair {west east x} {
  set west_width [microns [[$west getMaster] getWidth]]
  place_macro -macro_name [$west getName] -location [list $x $::core_y0] -orientation MY -exact
  set x [expr {$x + $west_width + $::channel}]
  place_macro -macro_name [$east getName] -location [list $x $::core_y0] -orientation R0 -exact
}

proc pair_width {pair} {
  set width $::channel
  foreach bank {0 1} {
    set width [expr {$width + [microns [[[dict get $::sram_names $pair$bank] getMaster] getWidth]]}]
  }
  return $width
}

# west half from the west edge, east half from the east edge
set gap_index [lsearch $pairs gap]
set x $core_x0
foreach pair [lrange $pairs 0 [expr {$gap_index - 1}]] {
  place_pair [dict get $sram_names ${pair}0] [dict get $sram_names ${pair}1] $x
  set x [expr {$x + [pair_width $pair]}]
}
set x $core_x1
foreach pair [lreverse [lrange $pairs [expr {$gap_index + 1}] end]] {
  set x [expr {$x - [pair_width $pair]}]
  place_pair [dict get $sram_names ${pair}0] [dict get $sram_names ${pair}1] $x
}

# legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [dict values $sram_names] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$coordinate % $grid != 0} {
      error "[$inst getName] is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# keep-outs
# no row is left within the halo of a macro, and a hard blockage over the same
# ring keeps repair buffers out of it too.
foreach inst [dict values $sram_names] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [dbu $halo_x], [$core xMin])}] [$box yMin] \
    [expr {min([$box xMax] + [dbu $halo_x], [$core xMax])}] [expr {[$box yMax] + [dbu $halo_y]}]
}

# taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# rows beside macros
set macro_top [expr {$core_y0 + [microns [[[dict get $sram_names predictor_00] getMaster] getHeight]]}]
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $macro_top + $halo_y} {
    continue
  }
  set width [microns [expr {[$box xMax] - [$box xMin]}]]
  if {$width < $::env(MIN_CHANNEL_ROW)} {
    puts "row [$row getName] is [format %.2f $width] um wide beside a macro"
    incr short_rows
  }
}
if {$short_rows > 0} {
  error "$short_rows rows under $::env(MIN_CHANNEL_ROW) um beside macros"
}

# report
set fd [open $reports/2_2_macros.txt w]
puts $fd [format "%-24s %10.3f" "channel um" $channel]
foreach pair [lsearch -all -inline -not $pairs gap] {
  foreach bank {0 1} {
    set inst [dict get $sram_names $pair$bank]
    set box [$inst getBBox]
    puts $fd [format "%-16s %-8s %9.3f %9.3f  %s" $pair$bank [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [$inst getName]]
  }
}
set west [[dict get $sram_names [lindex $pairs [expr {$gap_index - 1}]]1] getBBox]
set east [[dict get $sram_names [lindex $pairs [expr {$gap_index + 1}]]0] getBBox]
puts $fd [format "%-24s %10.3f" "central gap um" [microns [expr {[$east xMin] - [$west xMax]}]]]
close $fd

write_checkpoint 2_2_macros
