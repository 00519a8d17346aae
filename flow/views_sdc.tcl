source flow/load.tcl

read_views
read_timing_views
read_db $results/6_final.odb
read_spef $results/6_final.spef

# the mode's SDC as sign-off reads it on the routed block, with each port
# budget's reference register written out by name
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_DIR)/${design}_$::env(VIEW_MODE).sdc
