source flow/load.tcl

read_views
read_timing_views
read_db $results/3_2_scan.odb
read_constraints
set_wire_parasitics
set_dont_use $::env(SYNTH_DONT_USE)

# port buffers
# the test controls and scan inputs are held by case analysis in this mode, and neither
# buffer_ports nor repair_design would touch them then, although scan_en
# alone reaches every scan flop. they are freed for the electrical repair and
# held again for the reports.
set test_controls [get_ports {scan_en test_mode scan_in*}]
unset_case_analysis $test_controls
buffer_ports -inputs -outputs

# electrical repair
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls

# legal placement
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/3_place_$net.rpt
}

# reports
estimate_parasitics -placement
utl::teeFileBegin $reports/3_place.txt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
utl::teeFileEnd

set fd [open $reports/3_place_paths.txt w]
set path_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1] {
  lappend path_ends [list [$path_end slack] $path_end]
}
foreach entry [lrange [lsort -real -index 0 $path_ends] 0 2] {
  lassign $entry slack path_end
  set path [$path_end path]
  puts $fd [format "%8s  %s -> %s" [sta::format_time $slack 1] \
    [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
}
close $fd

# picture
# cell density over the macros; the cells themselves are too small to see at
# this width.
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement rebuild
set picture_options [list -display_option {Misc/Instances/names false} -display_option {{Heat Maps/Placement Density} true}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend picture_options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width 800 {*}$picture_options $reports/3_place.png

write_checkpoint 3_place
