source flow/load.tcl
source flow/corners.tcl

read_views
read_corner_views
read_db $results/5_3_eco.odb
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

# the worst setup at SS and hold at FF, each corner in a session of its own
foreach corner {SS FF} {
  set ::env(REPORT_CORNER) $corner
  exec [info nameofexecutable] -no_splash -no_init -exit -threads $::env(NUM_THREADS) flow/corner_report.tcl >@ stdout 2>@ stderr
}

source flow/bumps.tcl

# picture
set picture_options [list -display_option {Misc/Instances/names false}]
save_image -width 800 {*}$picture_options $reports/6_final.png

# placement density with the macros, routing layers hidden
set picture_options [list -display_option {Misc/Instances/names false} -display_option {{Heat Maps/Placement Density} true}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend picture_options -display_option [list Layers/[$layer getName] false]
  }
}
gui::set_heatmap Placement rebuild
save_image -width 800 {*}$picture_options $reports/6_final_placement.png
