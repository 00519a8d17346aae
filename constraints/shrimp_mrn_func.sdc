# clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# clk_axi
# the axi clock gate passes every second clk pulse, so clk_axi is a divided clock at its output
# with the gate's pulse shape, synchronous to clk and timed with it
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_reset.u_axi_gate.u_icg/GCLK]
set_clock_uncertainty -setup 40 [get_clocks clk_axi]
set_clock_uncertainty -hold 10 [get_clocks clk_axi]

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
# functional mode: no scan shift, and test mode off so that the clock gates and reset
# synchronizers work as in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# scan_in reaches only SI pins, which scan_en = 0 deselects, so its value plays no part
set_case_analysis 0 [get_ports scan_in*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axi [at_mean_arrival clk_axi]

# rename group
set rename_inputs [get_ports -filter "direction == input" rn_*]
set_input_delay {*}$outside -max 500 $rename_inputs
set_input_delay {*}$outside -min 0 $rename_inputs
set_output_delay {*}$outside -max 600 [get_ports rn_ready]
set_output_delay {*}$outside -min 0 [get_ports rn_ready]

# overrides
set_output_delay {*}$outside -max 600 [get_ports ov_*]
set_output_delay {*}$outside -min 0 [get_ports ov_*]

# fetch block
set_input_delay {*}$outside -max 550 [get_ports fb_*]
set_input_delay {*}$outside -min 0 [get_ports fb_*]

# verdicts and replay
set verdict_inputs [get_ports -filter "direction == input" ls_vd_*]
set_input_delay {*}$outside -max 680 $verdict_inputs
set_input_delay {*}$outside -min 0 $verdict_inputs
set_output_delay {*}$outside -max 680 [get_ports {ls_vd_ready ls_rp_*}]
set_output_delay {*}$outside -min 0 [get_ports {ls_vd_ready ls_rp_*}]

# axi clock phase
set_input_delay {*}$outside -max 1000 [get_ports axi_clk_en]
set_input_delay {*}$outside -min 0 [get_ports axi_clk_en]

# axi4-lite
set axi_inputs [get_ports -filter "direction == input && name != axi_clk_en && name != axi_rst_n" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside_axi -max 1000 $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max 1000 $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs

# resets
# rst_n has no clock and enters only the D pin of its two-flop synchronizer. the input delay of 0
# gives that path a start, so that the first flop counts as constrained, and the max delay below
# replaces its setup requirement with one clk period from the pin
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer absorbs an edge at any time, so hold is not checked
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n likewise, bounded to one clk_axi period, the period of the domain that it resets
set_input_delay 0 -clock clk_axi [get_ports axi_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# axi_bvalid and axi_rvalid also fall with axi_rst_n itself, through one gate each, because the
# axi protocol wants both low during reset. the fall has no launching edge, so it is held to one
# clk_axi period from the pin to the master's register, the output delay included, and has no hold check
set_max_delay 2500 -ignore_clock_latency -from [get_ports axi_rst_n] -to [get_ports {axi_bvalid axi_rvalid}]
