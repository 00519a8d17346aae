# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# both macros have only a typical view, so they take twice the margin of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# test controls
# shift mode: scan_en selects the scan input of every flop, and test_mode opens every clock gate
# through its SE pin and holds the synchronized resets inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, although the gate then passes
# every clk pulse. in this mode the flow's own timer sees no clock at the axi registers, or behind any
# clock gate whose SE is test_mode, and neither checks nor repairs their shift paths. only sign-off
# times them, so their shift hold must be repaired in a session that leaves test_mode free.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tester pins
set shift_inputs [get_ports -filter "direction == input && name != clk && name != rst_n && name != axi_rst_n && name != scan_en && name != test_mode" *]
set_input_delay {*}$outside -max 2500 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
# each reset enters the D pin of its synchronizer, whose output test mode holds inactive, and
# axi_rst_n also gates the two axi response valids.
# the paths are bounded as in functional mode, with an input delay of 0 as their start
set_input_delay 0 -clock clk [get_ports {rst_n axi_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports axi_rst_n]
# the gates that take axi_bvalid and axi_rvalid low with axi_rst_n are bounded to one shift period,
# the output delay included, since the outputs are sampled at the shift clock here
set_max_delay 10000 -ignore_clock_latency -from [get_ports axi_rst_n] -to [get_ports {axi_bvalid axi_rvalid}]
# the synchronizers absorb an edge at any time, so hold is not checked
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
