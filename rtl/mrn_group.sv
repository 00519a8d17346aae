module mrn_group #(
  parameter int STORE_DEPTH = mrn_pkg::STORE_DEPTH
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         rn_ready,

  // rename group
  input  logic [5:0]   rn_valid,
  input  logic [23:0]  rn_kind,
  input  logic [5:0]   rn_reads_rsp,
  input  logic [5:0]   rn_dest_valid,
  input  logic [23:0]  rn_dest,
  input  logic [5:0]   rn_base_valid,
  input  logic [23:0]  rn_base,
  input  logic [5:0]   rn_indexed,
  input  logic [191:0] rn_disp,
  input  logic [11:0]  rn_size,
  input  logic [95:0]  rn_imm,
  input  logic [47:0]  rn_data_preg,
  input  logic [23:0]  rn_pos,
  input  logic [3:0]   rn_fb_id,
  input  logic [3:0]   rn_fb_id_next,
  input  logic [5:0]   rn_fb_sel,
  input  logic         rn_flush,
  input  logic [11:0]  rn_flush_delta,

  // released registers
  input  logic [5:0]   rn_free_valid,
  input  logic [47:0]  rn_free_preg,

  // configuration
  input  logic         cfg_pair_enable,
  input  logic         cfg_all_stores,
  input  logic         cfg_rsp_pair_disable,
  input  logic [2:0]   cfg_thresh_pair,

  // prediction buffer
  output logic         flush_q,
  output logic [3:0]   pb_read_id_a,
  output logic [3:0]   pb_read_id_b,
  input  logic [72:0]  pb_entry_a,
  input  logic [72:0]  pb_entry_b,

  // overrides
  output logic [5:0]   ov_valid,
  output logic [5:0]   ov_sync,
  output logic [71:0]  ov_rsp_delta,
  output logic [5:0]   ov_paired,
  output logic [47:0]  ov_preg,
  output logic [35:0]  ov_csn,
  output logic [5:0]   ov_cand,

  // counter events
  output logic         event_group,
  output logic [2:0]   event_paired,
  output logic [2:0]   event_sync
);

  // stage 2
  logic                    s2_group;
  logic [5:0]              s2_static_sync;
  logic [5:0]              s2_overflow_candidate;
  logic [6:0]              s2_delta_carried;
  logic [mrn_pkg::RANGES-1:0][11:0] s2_delta_sum;
  logic [mrn_pkg::RANGES-1:0]       s2_delta_select;
  logic [6:0]              s2_offset_carried;
  logic [6:0][31:0]        s2_offset_sum;
  logic [6:0][31:0]        s2_offset_carry;
  logic [15:0][2:0]        s2_write_count;
  logic [5:0][3:0]         s2_base;
  logic [5:0][2:0]         s2_base_writes;
  logic [11:0]             flush_delta_q;

  // stage 3
  logic                    s3_group;
  logic [5:0]              s3_valid;
  logic [5:0][3:0]         s3_base;
  logic [5:0][7:0]         s3_data_preg;
  logic [5:0][5:0]         s3_store_rank;
  logic [5:0]              s3_candidate;
  logic [5:0]              s3_load;
  logic [5:0][2:0]         s3_earlier_candidates;
  logic [2:0]              s3_candidate_total;
  logic [5:0][5:0]         s3_read_step;
  logic [5:0]              s3_sync;
  logic [5:0][11:0]        s3_delta;
  logic [5:0][31:0]        s3_offset;
  logic [5:0][11:0]        s3_epoch;
  logic [15:0]             s3_wrap;
  logic [5:0][5:0]         s3_csn;

  // stage 5
  logic [5:0]              s5_paired;
  logic [5:0][7:0]         s5_preg;

  mrn_group_in #(
    .STORE_DEPTH (STORE_DEPTH)
  ) u_group_in (
    .clk                   (clk),
    .core_rst              (core_rst),
    .rn_ready              (rn_ready),
    .rn_valid              (rn_valid),
    .rn_kind               (rn_kind),
    .rn_reads_rsp          (rn_reads_rsp),
    .rn_dest_valid         (rn_dest_valid),
    .rn_dest               (rn_dest),
    .rn_base_valid         (rn_base_valid),
    .rn_base               (rn_base),
    .rn_indexed            (rn_indexed),
    .rn_disp               (rn_disp),
    .rn_size               (rn_size),
    .rn_imm                (rn_imm),
    .rn_data_preg          (rn_data_preg),
    .rn_pos                (rn_pos),
    .rn_fb_id              (rn_fb_id),
    .rn_fb_id_next         (rn_fb_id_next),
    .rn_fb_sel             (rn_fb_sel),
    .rn_flush              (rn_flush),
    .rn_flush_delta        (rn_flush_delta),
    .cfg_pair_enable       (cfg_pair_enable),
    .cfg_all_stores        (cfg_all_stores),
    .cfg_rsp_pair_disable  (cfg_rsp_pair_disable),
    .cfg_thresh_pair       (cfg_thresh_pair),
    .flush_q               (flush_q),
    .flush_delta_q         (flush_delta_q),
    .event_group           (event_group),
    .pb_read_id_a          (pb_read_id_a),
    .pb_read_id_b          (pb_read_id_b),
    .pb_entry_a            (pb_entry_a),
    .pb_entry_b            (pb_entry_b),
    .s2_group              (s2_group),
    .s2_static_sync        (s2_static_sync),
    .s2_overflow_candidate (s2_overflow_candidate),
    .s2_delta_carried      (s2_delta_carried),
    .s2_delta_sum          (s2_delta_sum),
    .s2_delta_select       (s2_delta_select),
    .s2_offset_carried     (s2_offset_carried),
    .s2_offset_sum         (s2_offset_sum),
    .s2_offset_carry       (s2_offset_carry),
    .s2_write_count        (s2_write_count),
    .s2_base               (s2_base),
    .s2_base_writes        (s2_base_writes),
    .s3_group              (s3_group),
    .s3_valid              (s3_valid),
    .s3_base               (s3_base),
    .s3_data_preg          (s3_data_preg),
    .s3_store_rank         (s3_store_rank),
    .s3_candidate          (s3_candidate),
    .s3_load               (s3_load),
    .s3_earlier_candidates (s3_earlier_candidates),
    .s3_candidate_total    (s3_candidate_total),
    .s3_read_step          (s3_read_step)
  );

  mrn_stack_engine u_stack_engine (
    .clk                   (clk),
    .core_rst              (core_rst),
    .flush_q               (flush_q),
    .flush_delta_q         (flush_delta_q),
    .s2_group              (s2_group),
    .s2_static_sync        (s2_static_sync),
    .s2_overflow_candidate (s2_overflow_candidate),
    .s2_delta_carried      (s2_delta_carried),
    .s2_delta_sum          (s2_delta_sum),
    .s2_delta_select       (s2_delta_select),
    .s2_offset_carried     (s2_offset_carried),
    .s2_offset_sum         (s2_offset_sum),
    .s2_offset_carry       (s2_offset_carry),
    .s3_sync               (s3_sync),
    .s3_delta              (s3_delta),
    .s3_offset             (s3_offset)
  );

  mrn_epoch_table u_epoch_table (
    .clk            (clk),
    .core_rst       (core_rst),
    .flush_q        (flush_q),
    .s2_group       (s2_group),
    .s2_write_count (s2_write_count),
    .s2_base        (s2_base),
    .s2_base_writes (s2_base_writes),
    .s3_epoch       (s3_epoch),
    .s3_wrap        (s3_wrap)
  );

  mrn_store_file #(
    .STORE_DEPTH (STORE_DEPTH)
  ) u_store_file (
    .clk                   (clk),
    .core_rst              (core_rst),
    .flush_q               (flush_q),
    .rn_ready              (rn_ready),
    .rn_free_valid         (rn_free_valid),
    .rn_free_preg          (rn_free_preg),
    .s3_group              (s3_group),
    .s3_store_rank         (s3_store_rank),
    .s3_load               (s3_load),
    .s3_earlier_candidates (s3_earlier_candidates),
    .s3_candidate_total    (s3_candidate_total),
    .s3_read_step          (s3_read_step),
    .s3_base               (s3_base),
    .s3_epoch              (s3_epoch),
    .s3_offset             (s3_offset),
    .s3_data_preg          (s3_data_preg),
    .s3_wrap               (s3_wrap),
    .s3_csn                (s3_csn),
    .s5_paired             (s5_paired),
    .s5_preg               (s5_preg)
  );

  mrn_override u_override (
    .clk          (clk),
    .core_rst     (core_rst),
    .flush_q      (flush_q),
    .s3_valid     (s3_valid),
    .s3_candidate (s3_candidate),
    .s3_sync      (s3_sync),
    .s3_delta     (s3_delta),
    .s3_csn       (s3_csn),
    .s5_paired    (s5_paired),
    .s5_preg      (s5_preg),
    .ov_valid     (ov_valid),
    .ov_sync      (ov_sync),
    .ov_rsp_delta (ov_rsp_delta),
    .ov_paired    (ov_paired),
    .ov_preg      (ov_preg),
    .ov_csn       (ov_csn),
    .ov_cand      (ov_cand),
    .event_paired (event_paired),
    .event_sync   (event_sync)
  );

endmodule
