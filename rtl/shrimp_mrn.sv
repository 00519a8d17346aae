module shrimp_mrn (
  // clock and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         axi_clk_en,

  // rename group
  input  logic         rn_flush,
  input  logic [11:0]  rn_flush_delta,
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
  input  logic [5:0]   rn_free_valid,
  input  logic [47:0]  rn_free_preg,
  output logic         rn_ready,

  // overrides
  output logic [5:0]   ov_valid,
  output logic [5:0]   ov_sync,
  output logic [71:0]  ov_rsp_delta,
  output logic [5:0]   ov_paired,
  output logic [47:0]  ov_preg,
  output logic [35:0]  ov_csn,
  output logic [5:0]   ov_cand,

  // fetch block
  input  logic         fb_valid,
  input  logic [3:0]   fb_id,
  input  logic [41:0]  fb_addr,

  // pairing verdicts and replay
  input  logic [1:0]   ls_vd_valid,
  input  logic [3:0]   ls_vd_kind,
  input  logic [15:0]  ls_vd_rob,
  input  logic [83:0]  ls_vd_load_addr,
  input  logic [7:0]   ls_vd_load_pos,
  input  logic [11:0]  ls_vd_load_csn,
  input  logic [83:0]  ls_vd_store_addr,
  input  logic [7:0]   ls_vd_store_pos,
  input  logic [11:0]  ls_vd_store_csn,
  input  logic [1:0]   ls_vd_store_cand,
  output logic         ls_vd_ready,
  output logic [1:0]   ls_rp_valid,
  output logic [15:0]  ls_rp_rob,

  // axi4-lite slave
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // scan, stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic         clk_axi;
  logic         core_rst;
  logic         axi_rst;

  // configuration
  logic         cfg_pair_enable;
  logic         cfg_all_stores;
  logic         cfg_rsp_pair_disable;
  logic         cfg_train_enable;
  logic [2:0]   cfg_thresh_pair;
  logic [2:0]   cfg_thresh_init;

  // prediction buffer
  logic         flush_q;
  logic [3:0]   pb_read_id_a;
  logic [3:0]   pb_read_id_b;
  logic [72:0]  pb_entry_a;
  logic [72:0]  pb_entry_b;

  // fetch reads and training
  logic [1:0]   fetch_predictor_request;
  logic [1:0]   fetch_site_request;
  logic [7:0]   fetch_site_row;
  logic [1:0]   train_predictor_busy;
  logic [7:0]   train_predictor_enable;
  logic [1:0]   train_predictor_write;
  logic [15:0]  train_predictor_address;
  logic [127:0] train_predictor_entry;
  logic         train_predictor_clear;
  logic         train_predictor_capture;
  logic [3:0]   train_predictor_way;
  logic         train_rmw_bank;
  logic         train_rmw_half;
  logic [127:0] predictor_train_data;
  logic [1:0]   train_site_busy;
  logic [1:0]   train_site_enable;
  logic [1:0]   train_site_write;
  logic [15:0]  train_site_address;
  logic [31:0]  train_site_data;
  logic [63:0]  site_read_data;

  // counter events and counts
  logic         event_group;
  logic [2:0]   event_paired;
  logic [2:0]   event_sync;
  logic [1:0]   event_replay;
  logic [1:0]   event_verdict;
  logic [1:0]   event_displaced;
  logic [31:0]  count_groups;
  logic [31:0]  count_paired;
  logic [31:0]  count_syncs;
  logic [31:0]  count_replays;
  logic [31:0]  count_verdicts;
  logic [31:0]  count_displaced;

  mrn_clock_reset u_clock_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .axi_clk_en (axi_clk_en),
    .test_mode  (test_mode),
    .clk_axi    (clk_axi),
    .core_rst   (core_rst),
    .axi_rst    (axi_rst)
  );

  assign rn_ready = !core_rst;

  mrn_group u_group (
    .clk             (clk),
    .core_rst        (core_rst),
    .rn_ready        (rn_ready),
    .rn_valid        (rn_valid),
    .rn_kind         (rn_kind),
    .rn_reads_rsp    (rn_reads_rsp),
    .rn_dest_valid   (rn_dest_valid),
    .rn_dest         (rn_dest),
    .rn_base_valid   (rn_base_valid),
    .rn_base         (rn_base),
    .rn_indexed      (rn_indexed),
    .rn_disp         (rn_disp),
    .rn_size         (rn_size),
    .rn_imm          (rn_imm),
    .rn_data_preg    (rn_data_preg),
    .rn_pos          (rn_pos),
    .rn_fb_id        (rn_fb_id),
    .rn_fb_id_next   (rn_fb_id_next),
    .rn_fb_sel       (rn_fb_sel),
    .rn_free_valid   (rn_free_valid),
    .rn_free_preg    (rn_free_preg),
    .rn_flush        (rn_flush),
    .rn_flush_delta  (rn_flush_delta),
    .cfg_pair_enable (cfg_pair_enable),
    .cfg_all_stores  (cfg_all_stores),
    .cfg_rsp_pair_disable (cfg_rsp_pair_disable),
    .cfg_thresh_pair (cfg_thresh_pair),
    .flush_q         (flush_q),
    .pb_read_id_a    (pb_read_id_a),
    .pb_read_id_b    (pb_read_id_b),
    .pb_entry_a      (pb_entry_a),
    .pb_entry_b      (pb_entry_b),
    .ov_valid        (ov_valid),
    .ov_sync         (ov_sync),
    .ov_rsp_delta    (ov_rsp_delta),
    .ov_paired       (ov_paired),
    .ov_preg         (ov_preg),
    .ov_csn          (ov_csn),
    .ov_cand         (ov_cand),
    .event_group     (event_group),
    .event_paired    (event_paired),
    .event_sync      (event_sync)
  );

  mrn_predictor u_predictor (
    .clk                     (clk),
    .core_rst                (core_rst),
    .rn_ready                (rn_ready),
    .fb_valid                (fb_valid),
    .fb_id                   (fb_id),
    .fb_addr                 (fb_addr),
    .flush_q                 (flush_q),
    .pb_read_id_a            (pb_read_id_a),
    .pb_read_id_b            (pb_read_id_b),
    .pb_entry_a              (pb_entry_a),
    .pb_entry_b              (pb_entry_b),
    .fetch_predictor_request (fetch_predictor_request),
    .fetch_site_request      (fetch_site_request),
    .fetch_site_row          (fetch_site_row),
    .train_predictor_busy    (train_predictor_busy),
    .train_predictor_enable  (train_predictor_enable),
    .train_predictor_write   (train_predictor_write),
    .train_predictor_address (train_predictor_address),
    .train_predictor_entry   (train_predictor_entry),
    .train_predictor_clear   (train_predictor_clear),
    .train_predictor_capture (train_predictor_capture),
    .train_predictor_way     (train_predictor_way),
    .train_rmw_bank          (train_rmw_bank),
    .train_rmw_half          (train_rmw_half),
    .predictor_train_data    (predictor_train_data),
    .train_site_busy         (train_site_busy),
    .site_read_data          (site_read_data)
  );

  mrn_store_site u_store_site (
    .clk                (clk),
    .fetch_site_request (fetch_site_request),
    .fetch_site_row     (fetch_site_row),
    .train_site_busy    (train_site_busy),
    .train_site_enable  (train_site_enable),
    .train_site_write   (train_site_write),
    .train_site_address (train_site_address),
    .train_site_data    (train_site_data),
    .site_read_data     (site_read_data)
  );

  mrn_train u_train (
    .clk                     (clk),
    .core_rst                (core_rst),
    .cfg_train_enable        (cfg_train_enable),
    .cfg_thresh_init         (cfg_thresh_init),
    .ls_vd_valid             (ls_vd_valid),
    .ls_vd_kind              (ls_vd_kind),
    .ls_vd_rob               (ls_vd_rob),
    .ls_vd_load_addr         (ls_vd_load_addr),
    .ls_vd_load_pos          (ls_vd_load_pos),
    .ls_vd_load_csn          (ls_vd_load_csn),
    .ls_vd_store_addr        (ls_vd_store_addr),
    .ls_vd_store_pos         (ls_vd_store_pos),
    .ls_vd_store_csn         (ls_vd_store_csn),
    .ls_vd_store_cand        (ls_vd_store_cand),
    .ls_vd_ready             (ls_vd_ready),
    .ls_rp_valid             (ls_rp_valid),
    .ls_rp_rob               (ls_rp_rob),
    .fetch_predictor_request (fetch_predictor_request),
    .fetch_site_request      (fetch_site_request),
    .train_predictor_busy    (train_predictor_busy),
    .train_predictor_enable  (train_predictor_enable),
    .train_predictor_write   (train_predictor_write),
    .train_predictor_address (train_predictor_address),
    .train_predictor_entry   (train_predictor_entry),
    .train_predictor_clear   (train_predictor_clear),
    .train_predictor_capture (train_predictor_capture),
    .train_predictor_way     (train_predictor_way),
    .train_rmw_bank          (train_rmw_bank),
    .train_rmw_half          (train_rmw_half),
    .predictor_train_data    (predictor_train_data),
    .train_site_busy         (train_site_busy),
    .train_site_enable       (train_site_enable),
    .train_site_write        (train_site_write),
    .train_site_address      (train_site_address),
    .train_site_data         (train_site_data),
    .site_read_data          (site_read_data),
    .event_replay            (event_replay),
    .event_verdict           (event_verdict),
    .event_displaced         (event_displaced)
  );

  mrn_counters u_counters (
    .clk             (clk),
    .core_rst        (core_rst),
    .event_group     (event_group),
    .event_paired    (event_paired),
    .event_sync      (event_sync),
    .event_replay    (event_replay),
    .event_verdict   (event_verdict),
    .event_displaced (event_displaced),
    .count_groups    (count_groups),
    .count_paired    (count_paired),
    .count_syncs     (count_syncs),
    .count_replays   (count_replays),
    .count_verdicts  (count_verdicts),
    .count_displaced (count_displaced)
  );

  mrn_csr u_csr (
    .clk_axi          (clk_axi),
    .axi_rst          (axi_rst),
    .axi_rst_n        (axi_rst_n),
    .core_rst         (core_rst),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .count_groups     (count_groups),
    .count_paired     (count_paired),
    .count_syncs      (count_syncs),
    .count_replays    (count_replays),
    .count_verdicts   (count_verdicts),
    .count_displaced  (count_displaced),
    .cfg_pair_enable  (cfg_pair_enable),
    .cfg_all_stores   (cfg_all_stores),
    .cfg_rsp_pair_disable (cfg_rsp_pair_disable),
    .cfg_train_enable (cfg_train_enable),
    .cfg_thresh_pair  (cfg_thresh_pair),
    .cfg_thresh_init  (cfg_thresh_init)
  );

  // scan chains replace this tie when they are stitched
  assign scan_out = '0;

endmodule
