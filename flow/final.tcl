source flow/load.tcl
source flow/corners.tcl

read_views
read_corner_views
read_db $results/5_2_route.odb
set block [ord::get_db_block]

# filler
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/6_final_$net.rpt
}

# hand-off views
# the database and DEF are written ahead of extraction, which drops the
# router's patches.
write_checkpoint 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef -corner ss $results/6_final.spef
read_spef -corner ff $results/6_final.spef
read_built_constraints

# reports
utl::teeFileBegin $reports/6_final.txt
report_design_area
report_corner_slack
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -clocks clk -digits 1
report_checks -path_delay max -scenes ss -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes ff -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1
utl::teeFileEnd

# bump feed points
# each rail is fed by a square array of pads on M7, VSS offset from VDD by half
# the pitch both ways, the array starting at the core's lower-left corner. a
# pad feeds the M7 straps of its rail that pass under it, at points spaced
# along each strap within the pad.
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
      lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  set points {}
  for {set x [expr {$core_x0 + $offset}]} {$x <= $core_x1 + $half_pad} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$core_y0 + $offset}]} {$y <= $core_y1 + $half_pad} {set y [expr {$y + $pitch}]} {
      foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1
        if {abs($strap_x - $x) > $half_pad} {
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

# picture
set picture_options [list -display_option {Misc/Instances/names false}]
save_image -width 800 {*}$picture_options $reports/6_final.png
