source flow/load.tcl

read_views
set corner $::env(VIEW_CORNER)
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_SS)] {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# the timing model is written from the functional SDC with the tree built.
# the port's driving cell would otherwise be counted into every arc from clk.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_drive 0 [get_ports clk]

# one corner a session, so that the view carries that corner's delays only
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  write_sdc -no_timestamp $results/$design.sdc
}
