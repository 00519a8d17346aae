# bump feed points
# each rail is fed by a square array of pads on M7, VSS offset from VDD by half
# the pitch both ways, the array starting at the core's lower-left corner. a
# pad feeds the M7 straps of its rail that it overlaps, even at their edge, at
# points spaced along each strap within the pad.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set pitch $::env(BUMP_PITCH)
set half_pad [expr {$::env(BUMP_PAD) / 2.0}]
set fd [open $reports/6_final_power_sources.toml w]
foreach net_name {VDD VSS} offset [list 0.0 [expr {$pitch / 2.0}]] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(MAX_ROUTING_LAYER)} {
        continue
      }
      lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] [microns [$box yMax]] \
        [microns [expr {[$box xMax] - [$box xMin]}]]]
    }
  }
  set points {}
  for {set x [expr {$core_x0 + $offset}]} {$x <= $core_x1 + $half_pad} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$core_y0 + $offset}]} {$y <= $core_y1 + $half_pad} {set y [expr {$y + $pitch}]} {
      foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1 strap_width
        if {abs($strap_x - $x) > $half_pad + $strap_width / 2.0} {
          continue
        }
        for {set step -2} {$step <= 2} {incr step} {
          set point_y [expr {$y + $step * $half_pad / 2.0}]
          if {$point_y >= $strap_y0 && $point_y <= $strap_y1} {
            lappend points [format {["%s", %.3f, %.3f]} $::env(MAX_ROUTING_LAYER) $strap_x $point_y]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no $::env(MAX_ROUTING_LAYER) strap of $net_name lies under a bump"
  }
  puts $fd "sources.$net_name = \[[join $points {, }]\]"
}
close $fd

