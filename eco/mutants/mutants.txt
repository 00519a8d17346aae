# Each mutant replaces text of the patched copy, one line at a time. The text
# after "replace" must occur exactly once in the file named above it. Every
# mutant must change a line that the rsp_pair_disable patch adds, or put in
# text that names a signal the patch adds. "runs" names the bench runs that
# must catch it. A mutant marked "expect survives" is a bad input of this
# check and runs only with --cases.

mutant gate_removed
file rtl/mrn_group_in.sv
replace && predicted[i] && !(rsp_pair_disable_q && rsp_base[i]);
with && predicted[i];
runs pairing axi

# the gate reads the register itself, so a group sees a write one edge early
mutant copy_skipped
file rtl/mrn_group_in.sv
replace !(rsp_pair_disable_q && rsp_base[i])
with !(cfg_rsp_pair_disable && rsp_base[i])
runs axi reset_axi

mutant base_bit_2_only
file rtl/mrn_group_in.sv
replace !(rsp_pair_disable_q && rsp_base[i])
with !(rsp_pair_disable_q && in_base[i][2])
runs pairing

mutant copy_from_all_stores
file rtl/mrn_group_in.sv
replace rsp_pair_disable_q <= cfg_rsp_pair_disable;
with rsp_pair_disable_q <= cfg_all_stores;
runs pairing

mutant copy_never_clears
file rtl/mrn_group_in.sv
replace rsp_pair_disable_q <= cfg_rsp_pair_disable;
with rsp_pair_disable_q <= rsp_pair_disable_q | cfg_rsp_pair_disable;
runs pairing

mutant reset_value_one
file rtl/mrn_csr.sv
replace cfg_rsp_pair_disable <= 1'b0;
with cfg_rsp_pair_disable <= 1'b1;
runs axi

mutant axi_reset_keeps
file rtl/mrn_csr.sv
replace cfg_rsp_pair_disable <= 1'b0;
with cfg_rsp_pair_disable <= cfg_rsp_pair_disable;
runs reset_axi

mutant written_from_bit_3
file rtl/mrn_csr.sv
replace cfg_rsp_pair_disable <= write_data[2];
with cfg_rsp_pair_disable <= write_data[3];
runs axi

mutant written_from_bit_1
file rtl/mrn_csr.sv
replace cfg_rsp_pair_disable <= write_data[2];
with cfg_rsp_pair_disable <= write_data[1];
runs axi

# the next three move the write of the bit, or add a clear of it, to the end
# of the configuration block, after the write of THRESH
mutant write_ignores_strobe
file rtl/mrn_csr.sv
replace cfg_rsp_pair_disable <= write_data[2];
with
replace cfg_thresh_init <= write_data[6:4];
with cfg_thresh_init <= write_data[6:4]; end end if (!axi_rst && write_fire && write_address == ADDR_CTRL) begin begin cfg_rsp_pair_disable <= write_data[2];
runs axi

mutant written_by_any_register
file rtl/mrn_csr.sv
replace cfg_rsp_pair_disable <= write_data[2];
with
replace cfg_thresh_init <= write_data[6:4];
with cfg_thresh_init <= write_data[6:4]; end cfg_rsp_pair_disable <= write_data[2]; begin
runs axi

mutant core_reset_clears
file rtl/mrn_csr.sv
replace cfg_thresh_init <= write_data[6:4];
with cfg_thresh_init <= write_data[6:4]; end end if (core_rst) begin begin cfg_rsp_pair_disable <= 1'b0;
runs reset_core

mutant read_as_zero
file rtl/mrn_csr.sv
replace cfg_train_enable, cfg_rsp_pair_disable, cfg_all_stores, cfg_pair_enable}
with cfg_train_enable, 1'b0, cfg_all_stores, cfg_pair_enable}
runs axi

mutant read_in_bit_4
file rtl/mrn_csr.sv
replace {28'b0, cfg_train_enable, cfg_rsp_pair_disable, cfg_all_stores, cfg_pair_enable}
with {27'b0, cfg_rsp_pair_disable, cfg_train_enable, 1'b0, cfg_all_stores, cfg_pair_enable}
runs axi

# equivalent by construction, so it must be reported as a survivor
mutant no_change
expect survives
file rtl/mrn_csr.sv
replace cfg_rsp_pair_disable <= write_data[2];
with cfg_rsp_pair_disable <= write_data[2] | 1'b0;
runs axi pairing reset_axi reset_core
