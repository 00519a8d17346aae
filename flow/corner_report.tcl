source flow/load.tcl

# one corner a session, as sign-off times the block, so that the generated
# clock's latency is that corner's own
set corner $::env(REPORT_CORNER)
read_views
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
  read_liberty $lib
}
read_db $results/6_final.odb
# the wires before the constraints, as sign-off reads them: the port budgets
# count from the register that the constraints find nearest the mean clock
# arrival when they are read
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set name [string tolower $corner]
utl::teeFileBegin $reports/6_final_$name.txt
puts [format "%-24s %10.1f" "setup wns $name" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "%-24s %10.1f" "hold wns $name" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
utl::teeFileEnd
