# timing of the eco's new paths and of the axi_clk_en path on one routed
# database at one corner, with its extracted parasitics and the functional
# SDC with propagated clocks, one corner a session as sign-off times it.
# run from the project's root:
#   DB=build/eco1/shrimp_mrn/6_final.odb SPEF=build/eco1/shrimp_mrn/6_final.spef CORNER=SS \
#     CELLS=build/eco1/shrimp_mrn/7_eco1_cells.txt make openroad SCRIPT=runs/scripts/eco_paths.tcl NUM_THREADS=2
# CELLS may be left empty for release 1.0's database, which has no eco cell.
source flow/load.tcl
read_views
set corner $::env(CORNER)
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_SS)] {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

proc ps {value} {
  return [format "%.3f" [sta::time_sta_ui $value]]
}

# the axi_clk_en path: slack, data arrival and the capture clock's arrival at
# its register
set capture [get_pins {u_clock_reset.axi_phase_q$_DFF_P_/CLK}]
set data [get_pins {u_clock_reset.axi_phase_q$_DFF_P_/D}]
utl::teeStringBegin
report_checks -to $data -path_delay max -digits 3
set text [utl::teeStringEnd]
if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
  error "no data arrival time in the report of the axi_clk_en path"
}
puts "eco_paths: $corner axi_clk_en setup slack [format %.3f [get_property $data slack_max]] ps at [get_full_name $data],\
  data arrival [format %.3f $arrival] ps, capture clock arrival [format %.3f [get_property $capture arrival_max_rise]] ps"
puts "eco_paths: $corner worst setup [ps [sta::worst_slack_cmd max]] ps, worst hold [ps [sta::worst_slack_cmd min]] ps"

# the release 1.0 endpoints whose D input the eco gates: the six stage 2
# load-prediction registers and bit 2 of the AXI read data
set endpoints {}
for {set slot 0} {$slot < 6} {incr slot} {
  lappend endpoints "u_group.u_group_in.s2_load_predicted\\\[$slot\\\]\$_DFF_P_/D"
}
lappend endpoints "axi_rdata\\\[2\\\]\$_SDFFE_PP0P_/D"
foreach name $endpoints {
  set pin [get_pins $name]
  puts "eco_paths: $corner endpoint [get_full_name $pin] setup [format %.3f [get_property $pin slack_max]] ps,\
    hold [format %.3f [get_property $pin slack_min]] ps"
}

# every path through a pin of an eco cell
if {$::env(CELLS) eq ""} {
  exit
}
set fd [open $::env(CELLS)]
set names [split [string trim [read $fd]] "\n"]
close $fd
set pins {}
foreach name $names {
  set found [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/*"]
  if {[llength $found] == 0} {
    error "no pins of eco cell $name"
  }
  lappend pins {*}$found
}
foreach {kind delay} {setup max hold min} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    error "no timed pin on the eco cells"
  }
  puts "eco_paths: $corner $kind through the [llength $names] eco cells: worst [format %.3f $worst] ps at $worst_pin"
}
