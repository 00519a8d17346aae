source flow/load.tcl

read_views
read_db $results/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

# detailed routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $results/5_2_route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# the reduced technology has no antenna rules, as at global route
check_antennas -report_file $reports/5_2_route_antennas.txt

# reports
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set fd [open $reports/5_2_route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $fd]]
  close $fd
}
set fd [open $reports/5_2_route.txt w]
puts $fd [format "%-24s %10d" "router violations" $markers]
close $fd
if {$markers > 0} {
  write_db $results/5_2_route_violations.odb
  error "detailed routing left $markers violations, see $reports/5_2_route_drc.rpt"
}

write_checkpoint 5_2_route
