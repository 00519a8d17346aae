module shrimp_mrn_tb;

  import mrn_tb_pkg::*;

  localparam int DEPTH = mrn_pkg::STORE_DEPTH;
  localparam logic [31:0] INFO_VALUE = {16'h4D52, 8'(DEPTH), 8'h01};

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int WAIT_LIMIT = 400;

  typedef struct packed {
    micro_op_t [5:0] slot;
    logic [3:0]      fb_id;
    logic [3:0]      fb_id_next;
  } group_t;

  // run control
  real period_ns = 1.25;
  real quarter_ns = 0.3125;
  string test_name = "workload";
  int unsigned seed = 1;
  int max_fail = 1;
  int fail_count = 0;
  bit compare_enable = 1'b0;

  // own generator, since gate-level runs reseed $urandom and a run must repeat its stimulus
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // clock, resets and phase
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic axi_clk_en = 1'b0;

  // rename group
  logic         rn_flush = 1'b0;
  logic [11:0]  rn_flush_delta = '0;
  logic [5:0]   rn_valid = '0;
  logic [23:0]  rn_kind = '0;
  logic [5:0]   rn_reads_rsp = '0;
  logic [5:0]   rn_dest_valid = '0;
  logic [23:0]  rn_dest = '0;
  logic [5:0]   rn_base_valid = '0;
  logic [23:0]  rn_base = '0;
  logic [5:0]   rn_indexed = '0;
  logic [191:0] rn_disp = '0;
  logic [11:0]  rn_size = '0;
  logic [95:0]  rn_imm = '0;
  logic [47:0]  rn_data_preg = '0;
  logic [23:0]  rn_pos = '0;
  logic [3:0]   rn_fb_id = '0;
  logic [3:0]   rn_fb_id_next = '0;
  logic [5:0]   rn_fb_sel = '0;
  logic [5:0]   rn_free_valid = '0;
  logic [47:0]  rn_free_preg = '0;

  // fetch block
  logic         fb_valid = 1'b0;
  logic [3:0]   fb_id = '0;
  logic [41:0]  fb_addr = '0;

  // verdicts
  logic [1:0]   ls_vd_valid = '0;
  logic [3:0]   ls_vd_kind = '0;
  logic [15:0]  ls_vd_rob = '0;
  logic [83:0]  ls_vd_load_addr = '0;
  logic [7:0]   ls_vd_load_pos = '0;
  logic [11:0]  ls_vd_load_csn = '0;
  logic [83:0]  ls_vd_store_addr = '0;
  logic [7:0]   ls_vd_store_pos = '0;
  logic [11:0]  ls_vd_store_csn = '0;
  logic [1:0]   ls_vd_store_cand = '0;

  // axi master
  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bready = 1'b1;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rready = 1'b1;

  // scan, idle in every run
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  // design outputs
  logic         rn_ready;
  logic [5:0]   ov_valid;
  logic [5:0]   ov_sync;
  logic [71:0]  ov_rsp_delta;
  logic [5:0]   ov_paired;
  logic [47:0]  ov_preg;
  logic [35:0]  ov_csn;
  logic [5:0]   ov_cand;
  logic         ls_vd_ready;
  logic [1:0]   ls_rp_valid;
  logic [15:0]  ls_rp_rob;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [15:0]  scan_out;

  // model outputs
  logic         model_rn_ready;
  logic [5:0]   model_ov_valid;
  logic [5:0]   model_ov_sync;
  logic [71:0]  model_ov_rsp_delta;
  logic [5:0]   model_ov_paired;
  logic [47:0]  model_ov_preg;
  logic [35:0]  model_ov_csn;
  logic [5:0]   model_ov_cand;
  logic         model_ls_vd_ready;
  logic [1:0]   model_ls_rp_valid;
  logic [15:0]  model_ls_rp_rob;
  logic         model_axi_awready;
  logic         model_axi_wready;
  logic         model_axi_bvalid;
  logic [1:0]   model_axi_bresp;
  logic         model_axi_arready;
  logic         model_axi_rvalid;
  logic [31:0]  model_axi_rdata;
  logic [1:0]   model_axi_rresp;
  logic [15:0]  model_scan_out;

  shrimp_mrn dut (.*);

  mrn_ref reference (
    .rn_ready(model_rn_ready),
    .ov_valid(model_ov_valid),
    .ov_sync(model_ov_sync),
    .ov_rsp_delta(model_ov_rsp_delta),
    .ov_paired(model_ov_paired),
    .ov_preg(model_ov_preg),
    .ov_csn(model_ov_csn),
    .ov_cand(model_ov_cand),
    .ls_vd_ready(model_ls_vd_ready),
    .ls_rp_valid(model_ls_rp_valid),
    .ls_rp_rob(model_ls_rp_rob),
    .axi_awready(model_axi_awready),
    .axi_wready(model_axi_wready),
    .axi_bvalid(model_axi_bvalid),
    .axi_bresp(model_axi_bresp),
    .axi_arready(model_axi_arready),
    .axi_rvalid(model_axi_rvalid),
    .axi_rdata(model_axi_rdata),
    .axi_rresp(model_axi_rresp),
    .scan_out(model_scan_out),
    .*
  );

  // edge bookkeeping
  int unsigned edge_count = 0;
  bit axi_phase = 1'b0;
  int unsigned axi_edge_count = 0;
  int unsigned group_edge = 0;
  int unsigned fb_edge = 0;
  int unsigned flush_edge = 0;
  int unsigned verdict_edge = 0;
  int unsigned aw_edge = 0;
  int unsigned w_edge = 0;
  int unsigned b_edge = 0;
  int unsigned ar_edge = 0;
  int unsigned r_edge = 0;
  logic [1:0] b_resp_seen = '0;
  logic [1:0] r_resp_seen = '0;
  logic [31:0] r_data_seen = '0;
  int unsigned groups_accepted = 0;

  // released registers
  typedef struct {
    logic [7:0]  preg;
    int unsigned due;
  } release_t;

  release_t release_queue [$];
  logic [5:0] free_taken = '0;
  int unsigned released_at [256];
  int releases_taken = 0;

  // renamer: architectural map, free list and the value each register holds
  logic [7:0] rename_map [16];
  logic [7:0] free_list [$];
  bit release_pending [256];
  int preg_value [256];
  int values_made = 0;

  function automatic void reset_renamer();
    for (int r = 0; r < 16; r++) begin
      rename_map[r] = 8'(r);
      preg_value[r] = r;
    end
    free_list.delete();
    // registers F0 to FF are left to directed stores beside the traffic
    for (int p = 16; p < 256; p++) begin
      if (p < 'hF0) free_list.push_back(8'(p));
      preg_value[p] = -1;
    end
    foreach (release_pending[p]) release_pending[p] = 1'b0;
    values_made = 16;
  endfunction

  // queued in order of the edge from which the lane may be taken
  function automatic void schedule_release(logic [7:0] preg, int unsigned due);
    release_t entry;
    int place = release_queue.size();
    entry.preg = preg;
    entry.due = due;
    while (place > 0 && release_queue[place - 1].due > due) place--;
    release_queue.insert(place, entry);
  endfunction

  // data registers of the last candidate stores, to count releases that meet the store file
  logic [7:0] candidate_preg [$];
  int release_hits = 0;

  function automatic void note_candidate(logic [7:0] preg);
    candidate_preg.push_back(preg);
    if (candidate_preg.size() > DEPTH) void'(candidate_preg.pop_front());
  endfunction

  function automatic void take_release(logic [7:0] preg);
    released_at[preg] = edge_count;
    releases_taken++;
    foreach (candidate_preg[i])
      if (candidate_preg[i] == preg) begin
        release_hits++;
        break;
      end
    preg_value[preg] = -1;
    if (release_pending[preg]) begin
      release_pending[preg] = 1'b0;
      free_list.push_back(preg);
    end
  endfunction

  // lanes are refilled between edges, after the edge that took them
  always @(negedge clk) begin
    #(quarter_ns / 2.0);
    for (int lane = 0; lane < 6; lane++)
      if (free_taken[lane]) rn_free_valid[lane] = 1'b0;
    free_taken = '0;
    for (int lane = 0; lane < 6; lane++)
      if (!rn_free_valid[lane] && release_queue.size() > 0 && release_queue[0].due <= edge_count + 1) begin
        rn_free_valid[lane] = 1'b1;
        rn_free_preg[8*lane +: 8] = release_queue.pop_front().preg;
      end
  end

  // model counts over the last edges, since a counter may count an event up to four edges late
  logic [31:0] count_history [8][6];
  bit counter_read = 1'b0;
  logic [31:0] counter_low = '0;
  logic [31:0] counter_high = '0;

  // shift register of the wait limits, 1 after every edge at which the core reset is held, and its bit 0 before
  // each of the last 256 edges
  logic [6:0] limit_shift = 7'd1;
  bit limit_history [256];

  // the limits at edge target are lowered by one when bit 0 is 1 just before it
  function automatic bit limit_lowered(int unsigned target);
    logic [6:0] shift = limit_shift;
    if (target <= edge_count) return limit_history[target % 256];
    for (int unsigned e = edge_count + 1; e < target; e++) shift = {shift[5:0], shift[6] ^ shift[5]};
    return shift[0];
  endfunction

  // read edge of a head that waits against a fetch read at every edge, with wait count 0 just after edge head
  function automatic int unsigned limit_read(int unsigned head);
    return limit_lowered(head + 8) ? head + 8 : head + 9;
  endfunction

  // write edge of an operation read at edge read, against a fetch read at every edge from read + 3
  function automatic int unsigned limit_write(int unsigned read);
    return limit_lowered(read + 7) ? read + 7 : read + 8;
  endfunction

  // measured window of the workload
  bit window_open = 1'b0;
  int unsigned window_edges = 0;
  int unsigned window_micro_ops = 0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    limit_history[edge_count % 256] = limit_shift[0];
    limit_shift = rn_ready ? {limit_shift[5:0], limit_shift[6] ^ limit_shift[5]} : 7'd1;
    if (rn_ready && rn_flush) flush_edge = edge_count;
    if (rn_ready && !rn_flush && |rn_valid) begin
      group_edge = edge_count;
      groups_accepted = groups_accepted + 1;
    end
    if (rn_ready && fb_valid) fb_edge = edge_count;
    free_taken = rn_ready ? rn_free_valid : 6'b0;
    for (int lane = 0; lane < 6; lane++)
      if (free_taken[lane]) take_release(rn_free_preg[8*lane +: 8]);
    if (ls_vd_ready && |ls_vd_valid) verdict_edge = edge_count;
    if (window_open) begin
      window_edges = window_edges + 1;
      if (!rn_ready) fail($sformatf("rn_ready low in the measured window at cycle %0d", edge_count));
      if (!ls_vd_ready) fail($sformatf("ls_vd_ready low in the measured window at cycle %0d", edge_count));
      if (!rn_flush && |rn_valid) window_micro_ops = window_micro_ops + $countones(rn_valid);
    end

    // counts of the model before this edge, and a read of one that the model registers here
    count_history[edge_count % 8] = '{reference.count_groups, reference.count_paired, reference.count_syncs,
                                      reference.count_replays, reference.count_verdicts, reference.count_displaced};
    if (axi_phase && reference.read_address_held) begin
      int counter = (int'(reference.read_address) - 'h10) / 4;
      counter_read = reference.read_address[1:0] == 2'b00 && counter >= 0 && counter < 6;
      if (counter_read) begin
        counter_low = count_history[(edge_count - 4) % 8][counter];
        counter_high = count_history[edge_count % 8][counter];
      end
    end

    // axi_clk_en is registered, so a clk_axi edge follows the edge that sampled it high
    if (axi_phase) begin
      axi_edge_count = axi_edge_count + 1;
      if (axi_awvalid && axi_awready) aw_edge = edge_count;
      if (axi_wvalid && axi_wready) w_edge = edge_count;
      if (axi_bvalid && axi_bready) begin
        b_edge = edge_count;
        b_resp_seen = axi_bresp;
      end
      if (axi_arvalid && axi_arready) ar_edge = edge_count;
      if (axi_rvalid && axi_rready) begin
        r_edge = edge_count;
        r_resp_seen = axi_rresp;
        r_data_seen = axi_rdata;
      end
    end
    axi_phase = axi_clk_en;
  end

  // failure and end of run
  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    fail_count = fail_count + 1;
    if (fail_count >= max_fail) $finish;
  endfunction

  function automatic void check(string what, logic [31:0] expected, logic [31:0] actual);
    if (actual !== expected)
      fail($sformatf("cycle %0d %s expected 0x%0h actual 0x%0h", edge_count, what, expected, actual));
  endfunction

  // port comparison against the model
  function automatic void compare_port(string port, logic [127:0] expected, logic [127:0] actual);
    if (actual !== expected)
      fail($sformatf("cycle %0d port %s expected 0x%0h actual 0x%0h", edge_count, port, expected, actual));
  endfunction

  function automatic void compare_outputs();
    compare_port("rn_ready", 128'(model_rn_ready), 128'(rn_ready));
    compare_port("ov_valid", 128'(model_ov_valid), 128'(ov_valid));
    compare_port("ov_sync", 128'(model_ov_sync), 128'(ov_sync));
    compare_port("ov_rsp_delta", 128'(model_ov_rsp_delta), 128'(ov_rsp_delta));
    compare_port("ov_paired", 128'(model_ov_paired), 128'(ov_paired));
    compare_port("ov_preg", 128'(model_ov_preg), 128'(ov_preg));
    compare_port("ov_csn", 128'(model_ov_csn), 128'(ov_csn));
    compare_port("ov_cand", 128'(model_ov_cand), 128'(ov_cand));
    compare_port("ls_vd_ready", 128'(model_ls_vd_ready), 128'(ls_vd_ready));
    compare_port("ls_rp_valid", 128'(model_ls_rp_valid), 128'(ls_rp_valid));
    compare_port("ls_rp_rob", 128'(model_ls_rp_rob), 128'(ls_rp_rob));
    compare_port("axi_awready", 128'(model_axi_awready), 128'(axi_awready));
    compare_port("axi_wready", 128'(model_axi_wready), 128'(axi_wready));
    compare_port("axi_bvalid", 128'(model_axi_bvalid), 128'(axi_bvalid));
    compare_port("axi_bresp", 128'(model_axi_bresp), 128'(axi_bresp));
    compare_port("axi_arready", 128'(model_axi_arready), 128'(axi_arready));
    compare_port("axi_rvalid", 128'(model_axi_rvalid), 128'(axi_rvalid));
    if (model_axi_rvalid && model_axi_rresp == RESP_OKAY && counter_read) begin
      if (axi_rdata - counter_low > counter_high - counter_low)
        fail($sformatf("cycle %0d port axi_rdata of a counter expected 0x%0h to 0x%0h actual 0x%0h", edge_count,
                       counter_low, counter_high, axi_rdata));
    end
    else compare_port("axi_rdata", 128'(model_axi_rdata), 128'(axi_rdata));
    compare_port("axi_rresp", 128'(model_axi_rresp), 128'(axi_rresp));
    compare_port("scan_out", 128'(model_scan_out), 128'(scan_out));
  endfunction

  // own expected values
  localparam int F_VALID = 0;
  localparam int F_SYNC = 1;
  localparam int F_DELTA = 2;
  localparam int F_PAIRED = 3;
  localparam int F_PREG = 4;
  localparam int F_CSN = 5;
  localparam int F_CAND = 6;
  localparam int MISC = 6;
  localparam int F_RN_READY = 0;
  localparam int F_VD_READY = 1;
  localparam int F_RP_VALID0 = 2;
  localparam int F_RP_ROB0 = 3;
  localparam int F_RP_VALID1 = 4;
  localparam int F_RP_ROB1 = 5;

  logic [31:0] expected_value [longint unsigned];
  int expectations_checked = 0;

  function automatic longint unsigned expectation_key(int unsigned cycle, int slot, int field);
    return (longint'(cycle) << 6) | (longint'(slot) << 3) | longint'(field);
  endfunction

  function automatic logic [31:0] delta_bits(int delta);
    logic [11:0] bits = 12'(delta);
    return {20'd0, bits};
  endfunction

  function automatic logic [31:0] csn_bits(int csn);
    logic [5:0] bits = 6'(csn);
    return {26'd0, bits};
  endfunction

  function automatic void expect_at(int unsigned cycle, int slot, int field, logic [31:0] value);
    expected_value[expectation_key(cycle, slot, field)] = value;
  endfunction

  function automatic string field_name(int slot, int field);
    string names [7] = '{"ov_valid", "ov_sync", "ov_rsp_delta", "ov_paired", "ov_preg", "ov_csn", "ov_cand"};
    string misc [7] = '{"rn_ready", "ls_vd_ready", "ls_rp_valid[0]", "ls_rp_rob[0]", "ls_rp_valid[1]",
                        "ls_rp_rob[1]", "-"};
    if (slot == MISC) return misc[field];
    return $sformatf("%s slot %0d", names[field], slot);
  endfunction

  function automatic logic [31:0] observed(int slot, int field);
    if (slot == MISC) begin
      case (field)
        F_RN_READY: return 32'(rn_ready);
        F_VD_READY: return 32'(ls_vd_ready);
        F_RP_VALID0: return 32'(ls_rp_valid[0]);
        F_RP_ROB0: return 32'(ls_rp_rob[7:0]);
        F_RP_VALID1: return 32'(ls_rp_valid[1]);
        default: return 32'(ls_rp_rob[15:8]);
      endcase
    end
    case (field)
      F_VALID: return 32'(ov_valid[slot]);
      F_SYNC: return 32'(ov_sync[slot]);
      F_DELTA: return 32'(ov_rsp_delta[12*slot +: 12]);
      F_PAIRED: return 32'(ov_paired[slot]);
      F_PREG: return 32'(ov_preg[8*slot +: 8]);
      F_CSN: return 32'(ov_csn[6*slot +: 6]);
      default: return 32'(ov_cand[slot]);
    endcase
  endfunction

  function automatic void check_expectations();
    longint unsigned key;
    for (int slot = 0; slot <= MISC; slot++) begin
      for (int field = 0; field <= F_CAND; field++) begin
        key = expectation_key(edge_count, slot, field);
        if (expected_value.exists(key)) begin
          expectations_checked++;
          if (observed(slot, field) !== expected_value[key])
            fail($sformatf("cycle %0d own check %s expected 0x%0h actual 0x%0h", edge_count,
                           field_name(slot, field), expected_value[key], observed(slot, field)));
          expected_value.delete(key);
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    if (compare_enable) compare_outputs();
    check_expectations();
  end

  // ls_vd_ready low at most 17 edges outside reset and the clear
  bit clear_finished = 1'b0;
  int verdict_stall = 0;

  always @(negedge clk) begin
    if (!compare_enable || !rn_ready) clear_finished = 1'b0;
    else if (ls_vd_ready) clear_finished = 1'b1;
    verdict_stall = (clear_finished && !ls_vd_ready) ? verdict_stall + 1 : 0;
    if (verdict_stall > 17) fail($sformatf("cycle %0d ls_vd_ready low for %0d edges", edge_count, verdict_stall));
  end

  // expectations by acceptance edge
  function automatic void expect_override(int unsigned accepted, int slot, logic sync, int delta,
                                          logic paired, logic [7:0] preg, int csn);
    int unsigned cycle = accepted + 5;
    expect_at(cycle, slot, F_VALID, 32'd1);
    expect_at(cycle, slot, F_SYNC, 32'(sync));
    expect_at(cycle, slot, F_DELTA, delta_bits(delta));
    expect_at(cycle, slot, F_PAIRED, 32'(paired));
    expect_at(cycle, slot, F_PREG, 32'(preg));
    expect_at(cycle, slot, F_CSN, csn_bits(csn));
  endfunction

  function automatic void expect_stack(int unsigned accepted, logic [5:0] sync, int d0, int d1, int d2,
                                       int d3, int d4, int d5);
    int delta [6] = '{d0, d1, d2, d3, d4, d5};
    for (int i = 0; i < 6; i++) begin
      expect_at(accepted + 5, i, F_SYNC, 32'(sync[i]));
      expect_at(accepted + 5, i, F_DELTA, delta_bits(delta[i]));
    end
  endfunction

  function automatic void expect_valid(int unsigned accepted, logic [5:0] valid);
    for (int i = 0; i < 6; i++) expect_at(accepted + 5, i, F_VALID, 32'(valid[i]));
  endfunction

  function automatic void expect_pairing(int unsigned accepted, int slot, logic paired, logic [7:0] preg);
    expect_at(accepted + 5, slot, F_PAIRED, 32'(paired));
    expect_at(accepted + 5, slot, F_PREG, 32'(paired ? preg : 8'h00));
  endfunction

  function automatic void expect_csn(int unsigned accepted, int slot, int csn);
    expect_at(accepted + 5, slot, F_CSN, csn_bits(csn));
  endfunction

  function automatic void expect_no_override(int unsigned cycle);
    for (int i = 0; i < 6; i++) expect_at(cycle, i, F_VALID, 32'd0);
  endfunction

  function automatic void expect_cand(int unsigned accepted, int slot, logic cand);
    expect_at(accepted + 5, slot, F_CAND, 32'(cand));
  endfunction

  function automatic void expect_quiet(int unsigned cycle);
    for (int i = 0; i < 6; i++)
      for (int field = F_VALID; field <= F_CAND; field++) expect_at(cycle, i, field, 32'd0);
    for (int field = F_RP_VALID0; field <= F_RP_ROB1; field++) expect_at(cycle, MISC, field, 32'd0);
  endfunction

  function automatic void expect_replay(int unsigned accepted, int lane, logic [7:0] rob);
    expect_at(accepted + 1, MISC, lane == 0 ? F_RP_VALID0 : F_RP_VALID1, 32'd1);
    expect_at(accepted + 1, MISC, lane == 0 ? F_RP_ROB0 : F_RP_ROB1, 32'(rob));
  endfunction

  function automatic void expect_no_replay(int unsigned accepted, int lane);
    expect_at(accepted + 1, MISC, lane == 0 ? F_RP_VALID0 : F_RP_VALID1, 32'd0);
  endfunction

  // bench random numbers
  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // stepping between drive points
  task automatic step();
    @(negedge clk);
    #(quarter_ns);
  endtask

  task automatic cycle();
    step();
    if (rn_flush && flush_edge == edge_count) begin
      rn_flush = 1'b0;
      rn_valid = '0;
    end
    if (|rn_valid && group_edge == edge_count) rn_valid = '0;
    if (fb_valid && fb_edge == edge_count) fb_valid = 1'b0;
    if (|ls_vd_valid && verdict_edge == edge_count) ls_vd_valid = '0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) cycle();
  endtask

  // group and fetch-block drivers
  function automatic group_t group_of(micro_op_t s0, micro_op_t s1 = op_empty(), micro_op_t s2 = op_empty(),
                                      micro_op_t s3 = op_empty(), micro_op_t s4 = op_empty(),
                                      micro_op_t s5 = op_empty(), int block = 15, int next_block = 15);
    group_t g;
    g.slot[0] = s0;
    g.slot[1] = s1;
    g.slot[2] = s2;
    g.slot[3] = s3;
    g.slot[4] = s4;
    g.slot[5] = s5;
    g.fb_id = block[3:0];
    g.fb_id_next = next_block[3:0];
    return g;
  endfunction

  task automatic put_group(group_t g);
    for (int i = 0; i < 6; i++) begin
      rn_valid[i] = g.slot[i].valid;
      rn_kind[4*i +: 4] = g.slot[i].kind;
      rn_reads_rsp[i] = g.slot[i].reads_rsp;
      rn_dest_valid[i] = g.slot[i].dest_valid;
      rn_dest[4*i +: 4] = g.slot[i].dest;
      rn_base_valid[i] = g.slot[i].base_valid;
      rn_base[4*i +: 4] = g.slot[i].base;
      rn_indexed[i] = g.slot[i].indexed;
      rn_disp[32*i +: 32] = g.slot[i].disp;
      rn_size[2*i +: 2] = g.slot[i].size;
      rn_imm[16*i +: 16] = g.slot[i].imm;
      rn_data_preg[8*i +: 8] = g.slot[i].data_preg;
      rn_pos[4*i +: 4] = g.slot[i].pos;
      rn_fb_sel[i] = g.slot[i].fb_sel;
    end
    rn_fb_id = g.fb_id;
    rn_fb_id_next = g.fb_id_next;
  endtask

  task automatic put_fetch(int id, logic [41:0] address);
    fb_valid = 1'b1;
    fb_id = id[3:0];
    fb_addr = address;
  endtask

  task automatic put_verdict(int lane, verdict_t v);
    ls_vd_valid[lane] = v.valid;
    ls_vd_kind[2*lane +: 2] = v.kind;
    ls_vd_rob[8*lane +: 8] = v.rob;
    ls_vd_load_addr[42*lane +: 42] = v.load_addr;
    ls_vd_load_pos[4*lane +: 4] = v.load_pos;
    ls_vd_load_csn[6*lane +: 6] = v.load_csn;
    ls_vd_store_addr[42*lane +: 42] = v.store_addr;
    ls_vd_store_pos[4*lane +: 4] = v.store_pos;
    ls_vd_store_csn[6*lane +: 6] = v.store_csn;
    ls_vd_store_cand[lane] = v.store_cand;
  endtask

  task automatic put_flush(int delta);
    rn_flush = 1'b1;
    rn_flush_delta = 12'(delta);
  endtask

  // send and wait for acceptance
  task automatic settle();
    int unsigned limit = edge_count + WAIT_LIMIT;
    do begin
      cycle();
      if (edge_count > limit) fail("transfer not accepted");
    end while (|rn_valid || fb_valid || |ls_vd_valid || rn_flush);
  endtask

  task automatic send_group(group_t g, output int unsigned accepted);
    put_group(g);
    settle();
    accepted = group_edge;
  endtask

  task automatic send_fetch(int id, logic [41:0] address);
    put_fetch(id, address);
    settle();
  endtask

  task automatic send_verdicts(verdict_t v0, verdict_t v1 = '0, output int unsigned accepted);
    put_verdict(0, v0);
    put_verdict(1, v1);
    settle();
    accepted = verdict_edge;
  endtask

  task automatic send_flush(int delta);
    put_flush(delta);
    settle();
  endtask

  // axi master
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           output logic [1:0] resp, input int order = 0, input int gap = 0);
    int unsigned start = edge_count;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int wait_cycles = 0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = (order != 2);
    axi_wvalid = (order != 1);
    resp = 2'b11;
    forever begin
      step();
      if (axi_awvalid && aw_edge == edge_count) begin
        axi_awvalid = 1'b0;
        axi_awaddr = ~address;
        address_done = 1'b1;
      end
      if (axi_wvalid && w_edge == edge_count) begin
        axi_wvalid = 1'b0;
        axi_wdata = ~data;
        axi_wstrb = ~strobe;
        data_done = 1'b1;
      end
      if (address_done && !data_done && !axi_wvalid || data_done && !address_done && !axi_awvalid) begin
        if (wait_cycles >= gap) begin
          axi_wvalid = !data_done;
          axi_awvalid = !address_done;
        end
        wait_cycles++;
      end
      if (address_done && data_done && b_edge == edge_count && b_edge > start) begin
        resp = b_resp_seen;
        break;
      end
      if (!axi_rst_n) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        break;
      end
      if (edge_count > start + WAIT_LIMIT) begin
        fail($sformatf("axi write to 0x%0h not answered", address));
        break;
      end
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int unsigned start = edge_count;
    bit address_done = 1'b0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    data = '0;
    resp = 2'b11;
    forever begin
      step();
      if (axi_arvalid && ar_edge == edge_count) begin
        axi_arvalid = 1'b0;
        axi_araddr = ~address;
        address_done = 1'b1;
      end
      if (address_done && r_edge == edge_count && r_edge > ar_edge) begin
        data = r_data_seen;
        resp = r_resp_seen;
        break;
      end
      if (!axi_rst_n) begin
        axi_arvalid = 1'b0;
        break;
      end
      if (edge_count > start + WAIT_LIMIT) begin
        fail($sformatf("axi read of 0x%0h not answered", address));
        break;
      end
    end
  endtask

  // address and data together, without waiting for the response
  task automatic offer_write(logic [11:0] address, logic [31:0] data);
    int unsigned start = edge_count;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (axi_awvalid || axi_wvalid) begin
      step();
      if (aw_edge == edge_count) axi_awvalid = 1'b0;
      if (w_edge == edge_count) axi_wvalid = 1'b0;
      if (edge_count > start + WAIT_LIMIT) begin
        fail("write never taken");
        break;
      end
    end
  endtask

  task automatic offer_read(logic [11:0] address);
    int unsigned start = edge_count;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (axi_arvalid) begin
      step();
      if (ar_edge == edge_count) axi_arvalid = 1'b0;
      if (edge_count > start + WAIT_LIMIT) begin
        fail("read never taken");
        break;
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected_resp = RESP_OKAY,
                                input logic [3:0] strobe = 4'hF, input int order = 0, input int gap = 0);
    logic [1:0] resp;
    axi_write(address, data, strobe, resp, order, gap);
    check($sformatf("write response of 0x%03h", address), 32'(expected_resp), 32'(resp));
  endtask

  task automatic read_register(logic [11:0] address, logic [31:0] expected_data,
                               logic [1:0] expected_resp = RESP_OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    check($sformatf("read response of 0x%03h", address), 32'(expected_resp), 32'(resp));
    check($sformatf("read data of 0x%03h", address), expected_data, data);
  endtask

  task automatic read_response(logic [11:0] address, logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    check($sformatf("read response of 0x%03h", address), 32'(expected_resp), 32'(resp));
    if (resp == RESP_SLVERR) check($sformatf("read data of 0x%03h with slverr", address), 32'd0, data);
  endtask

  // resets
  task automatic power_on();
    reset_renamer();
    step();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (6) step();
    compare_enable = 1'b1;
    repeat (4) step();

    // release
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    expect_at(edge_count + 1, MISC, F_RN_READY, 32'd0);
    expect_at(edge_count + 2, MISC, F_RN_READY, 32'd1);
  endtask

  // end of the table clear
  task automatic wait_clear();
    int unsigned limit = edge_count + 600;
    while (!ls_vd_ready) begin
      step();
      if (edge_count > limit) begin
        fail("ls_vd_ready never rose after reset");
        break;
      end
    end
  endtask

  task automatic configure(logic [31:0] ctrl, logic [31:0] thresh = THRESH_RESET);
    write_register(REG_CTRL, ctrl);
    write_register(REG_THRESH, thresh);
  endtask

  // watchdog
  initial begin
    #1;
    #(real'(WATCHDOG_CYCLES) * period_ns);
    $display("BENCH FAIL watchdog after %0d cycles in test %s", edge_count, test_name);
    $finish;
  end

  // clock and phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_fail=%d", max_fail));
    quarter_ns = period_ns / 4.0;
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(negedge clk) begin
    #(quarter_ns);
    axi_clk_en = ~axi_clk_en;
  end

  // stack engine
  task automatic test_stack();
    int unsigned e;
    power_on();
    rsp_tracking = 1'b1;
    idle(4);

    // push, call and partial sizes
    send_stack_group(group_of(op_push(8'h10), op_push(8'h11), op_call(), op_push(8'h12, 2'd1), op_pop(RBX, 2'd2),
                        op_adjust(16)), e);
    expect_valid(e, 6'b111111);
    expect_stack(e, 6'b000000, 0, -8, -16, -24, -26, -22);

    // rsp read and large ret
    send_stack_group(group_of(op_ret(), op_pop(RBP), op_read_rsp(RAX), op_push(8'h13), op_adjust(-256), op_ret(16'd249)), e);
    expect_stack(e, 6'b100100, -6, 2, 10, 0, -8, -264);

    // carried delta up to +2040
    send_stack_group(group_of(op_adjust(256), op_adjust(256), op_adjust(256), op_adjust(256), op_adjust(256),
                        op_adjust(256)), e);
    expect_stack(e, 6'b000000, 0, 256, 512, 768, 1024, 1280);
    send_stack_group(group_of(op_adjust(256), op_adjust(248), op_nop(), op_nop(), op_nop(), op_nop()), e);
    expect_stack(e, 6'b000000, 1536, 1792, 2040, 2040, 2040, 2040);

    // overflow, then ret 2032
    send_stack_group(group_of(op_pop(RBX), op_pop(RCX), op_pop(RDX), op_pop(RSI), op_pop(RDI), op_ret(16'd2032)), e);
    expect_stack(e, 6'b100001, 2040, 8, 16, 24, 32, 40);

    // the same below zero
    send_stack_group(group_of(op_adjust(-256), op_adjust(-256), op_adjust(-256), op_adjust(-256), op_adjust(-256),
                        op_adjust(-256)), e);
    expect_stack(e, 6'b000000, 0, -256, -512, -768, -1024, -1280);
    send_stack_group(group_of(op_adjust(-256), op_adjust(-252), op_nop(), op_nop(), op_nop(), op_nop()), e);
    expect_stack(e, 6'b000000, -1536, -1792, -2044, -2044, -2044, -2044);
    send_stack_group(group_of(op_push(8'h20), op_push(8'h21), op_push(8'h22), op_push(8'h23), op_push(8'h24),
                        op_adjust(-2032)), e);
    expect_stack(e, 6'b100001, -2044, -8, -16, -24, -32, -40);

    // exact limits
    send_stack_group(group_of(op_adjust(256), op_adjust(256), op_adjust(256), op_adjust(256), op_adjust(256),
                        op_adjust(255)), e);
    expect_stack(e, 6'b000000, 0, 256, 512, 768, 1024, 1280);
    send_stack_group(group_of(op_adjust(256), op_adjust(256), op_pop(RAX, 2'd0), op_push(8'h25, 2'd0), op_adjust(-256),
                        op_ret(16'd248)), e);
    expect_stack(e, 6'b000100, 1535, 1791, 2047, 1, 0, -256);
    send_stack_group(group_of(op_adjust(-256), op_adjust(-256), op_adjust(-256), op_adjust(-256), op_adjust(-256),
                        op_adjust(-256)), e);
    expect_stack(e, 6'b000000, 0, -256, -512, -768, -1024, -1280);
    send_stack_group(group_of(op_adjust(-256), op_adjust(-256), op_pop(RAX, 2'd0), op_push(8'h26, 2'd0),
                        op_push(8'h27, 2'd0), op_adjust(-257)), e);
    expect_stack(e, 6'b110000, -1536, -1792, -2048, -2047, -2048, -1);

    // empty slots take no part
    begin
      group_t g;
      g = group_of(op_push(8'h30), op_pop(RAX), op_push(8'h31), op_call(), op_read_rsp(RAX), op_pop(RCX));
      g.slot[1].valid = 1'b0;
      g.slot[4].valid = 1'b0;
      send_stack_group(g, e);
      expect_valid(e, 6'b101101);
      expect_at(e + 5, 0, F_DELTA, delta_bits(0));
      expect_at(e + 5, 2, F_DELTA, delta_bits(-8));
      expect_at(e + 5, 3, F_DELTA, delta_bits(-16));
      expect_at(e + 5, 5, F_DELTA, delta_bits(-24));
      for (int i = 0; i < 6; i++) expect_at(e + 5, i, F_SYNC, 32'd0);
    end

    // frame-pointer prologue
    send_stack_group(group_of(op_call(), op_push(8'h32), op_read_rsp(RBP), op_adjust(-32), op_store(RBP, -8, 8'h33),
                        op_load(RSP, 8, RAX)), e);
    expect_stack(e, 6'b000100, -16, -24, -32, 0, -32, -32);

    // epilogue with mov rsp, rbp
    send_stack_group(group_of(op_push(8'h34), op_pop(RSI), op_rsp_write(), op_pop(RBP), op_ret(), op_push(8'h35)), e);
    expect_stack(e, 6'b000000, -32, -40, -32, 0, 8, 16);

    // epilogue with lea rsp
    send_stack_group(group_of(op_adjust(-64), op_call(), op_rsp_write(), op_pop(RBX), op_pop(RBP), op_ret(16'd16)), e);
    expect_stack(e, 6'b000000, 8, -56, -64, 0, 8, 16);

    // pop rsp and xchg rsp
    begin
      group_t g;
      g = group_of(op_pop(RSP), op_push(8'h36), op_rsp_write(), op_call(), op_ret(), op_pop(RAX));
      g.slot[2].reads_rsp = 1'b1;
      send_stack_group(g, e);
      expect_stack(e, 6'b000100, 40, 0, -8, 0, -8, 0);
    end

    // large adjustments and push rsp
    begin
      group_t g;
      g = group_of(op_ret(16'hFFFF), op_adjust(32767), op_adjust(-32768), op_push(8'h37), op_adjust(256),
                   op_adjust(-257));
      g.slot[3].reads_rsp = 1'b1;
      send_stack_group(g, e);
      expect_stack(e, 6'b101111, 8, 0, 0, 0, -8, 248);
    end

    // no candidates by default
    for (int i = 0; i < 6; i++) begin
      expect_csn(e, i, 0);
      expect_pairing(e, i, 1'b0, 8'h00);
    end
    idle(8);
    read_register(REG_GROUPS, 32'd18);
    read_register(REG_SYNCS, 32'd16);
    read_register(REG_PAIRED, 32'd0);

    // overflow, rsp read and large ret in every slot, after a carried delta
    for (int s = 0; s < 6; s++) begin
      int sign = (s % 2 == 0) ? -1 : 1;
      group_t g;
      send_stack_group(group_of(op_rsp_write(), op_adjust(256 * sign), op_adjust(256 * sign), op_adjust(256 * sign),
                                op_adjust(256 * sign), op_adjust(256 * sign)), e);
      send_stack_group(group_of(op_adjust(256 * sign), op_adjust(256 * sign), op_adjust(252 * sign), op_nop(),
                                op_nop(), op_nop()), e);
      g = group_of(op_nop(), op_nop(), op_nop(), op_nop(), op_nop(), op_nop());
      g.slot[s] = sign < 0 ? op_push(8'(8'h40 + s)) : op_pop(RBX);
      send_stack_group(g, e);
      expect_sync_at(e, s, 2044 * sign);

      g = group_of(op_nop(), op_nop(), op_nop(), op_nop(), op_nop(), op_nop());
      for (int k = 0; k < s; k++) g.slot[k] = op_push(8'(8'h48 + k));
      g.slot[s] = op_read_rsp(RAX);
      send_stack_group(g, e);
      expect_sync_at(e, s, 8 * sign - 8 * s);

      g = group_of(op_nop(), op_nop(), op_nop(), op_nop(), op_nop(), op_nop());
      for (int k = 0; k < s; k++) g.slot[k] = op_pop(RCX);
      g.slot[s] = op_ret(16'd300);
      send_stack_group(g, e);
      expect_sync_at(e, s, 8 * s);
    end
    idle(8);
    read_register(REG_GROUPS, groups_accepted);
    read_register(REG_SYNCS, 32'(16 + 18));
    if (rsp_checks != rsp_slots) fail($sformatf("rsp checked in %0d of %0d slots", rsp_checks, rsp_slots));
  endtask

  // every slot sees the true rsp, from the renamer's rsp and the overrides
  bit rsp_tracking = 1'b0;
  group_t tracked_group [$];
  int unsigned tracked_edge [$];
  logic [31:0] renamer_rsp = 32'h7FFF_F000;
  logic [31:0] true_rsp = 32'h7FFF_F000;
  int rsp_checks = 0;
  int rsp_slots = 0;

  task automatic send_stack_group(group_t g, output int unsigned accepted);
    send_group(g, accepted);
    for (int i = 0; i < 6; i++) rsp_slots += int'(g.slot[i].valid);
    tracked_group.push_back(g);
    tracked_edge.push_back(accepted);
  endtask

  function automatic void track_rsp(group_t g);
    for (int i = 0; i < 6; i++) begin
      micro_op_t op = g.slot[i];
      logic [31:0] delta = {{20{ov_rsp_delta[12*i + 11]}}, ov_rsp_delta[12*i +: 12]};
      logic [31:0] seen;
      int a;
      if (!op.valid) continue;
      a = adjustment(op);

      // the sync micro-op goes first
      if (ov_sync[i]) renamer_rsp = renamer_rsp + delta;
      seen = ov_sync[i] ? renamer_rsp : renamer_rsp + delta;
      rsp_checks++;
      if (seen !== true_rsp)
        fail($sformatf("cycle %0d slot %0d sees rsp 0x%0h, true rsp 0x%0h", edge_count, i, seen, true_rsp));

      // a write of rsp, and a large adjustment, give the renamer the new value
      if (op.dest_valid && op.dest == RSP) begin
        true_rsp = true_rsp + 32'h0001_0000;
        renamer_rsp = true_rsp;
      end
      else if (a > 256 || a < -256) begin
        true_rsp = true_rsp + 32'(a);
        renamer_rsp = seen + 32'(a);
      end
      else true_rsp = true_rsp + 32'(a);
    end
  endfunction

  always @(negedge clk)
    if (rsp_tracking && tracked_edge.size() > 0 && tracked_edge[0] + 5 == edge_count) begin
      void'(tracked_edge.pop_front());
      track_rsp(tracked_group.pop_front());
    end

  function automatic void expect_sync_at(int unsigned accepted, int slot, int delta);
    for (int i = 0; i < 6; i++) expect_at(accepted + 5, i, F_SYNC, 32'(i == slot));
    expect_at(accepted + 5, slot, F_DELTA, delta_bits(delta));
  endfunction

  // learn verdicts, two a cycle
  task automatic send_learns(verdict_t learns [$]);
    int unsigned v;
    while (learns.size() > 0) begin
      verdict_t first;
      verdict_t second;
      first = learns.pop_front();
      second = '0;
      if (learns.size() > 0) second = learns.pop_front();
      send_verdicts(first, second, v);
    end
  endtask

  function automatic micro_op_t filler_store(int index);
    return op_store(RDI, 32'h1000 + 32'(8 * index), 8'(8'h80 + index % 32));
  endfunction

  // paired slots among own checks
  int paired_expected = 0;

  function automatic void expect_paired_slot(int unsigned accepted, int slot, logic paired, logic [7:0] preg);
    expect_pairing(accepted, slot, paired, preg);
    if (paired) paired_expected++;
  endfunction

  function automatic logic [47:0] slot_pregs(logic [7:0] p0, logic [7:0] p1, logic [7:0] p2, logic [7:0] p3,
                                             logic [7:0] p4, logic [7:0] p5);
    return {p5, p4, p3, p2, p1, p0};
  endfunction

  // pairing of every slot, and candidates and sequence numbers unless csn is negative
  function automatic void expect_group(int unsigned accepted, logic [5:0] candidates, logic [5:0] paired,
                                       logic [47:0] pregs, int csn);
    for (int i = 0; i < 6; i++) begin
      expect_paired_slot(accepted, i, paired[i], pregs[8*i +: 8]);
      if (csn >= 0) begin
        expect_cand(accepted, i, candidates[i]);
        expect_csn(accepted, i, csn + $countones(candidates & 6'((1 << i) - 1)));
      end
    end
  endfunction

  // push and pop, store and load on rbp, call and ret, each load predicted at distance 0
  function automatic group_t rsp_pair_group(int block, logic [7:0] first_preg);
    return group_of(at(op_push(first_preg), 0), at(op_pop(RCX), 1), at(op_store(RBP, 32'h300, first_preg + 8'd1), 2),
                    at(op_load(RBP, 32'h300, RDX), 3), at(op_call(first_preg + 8'd2), 4), at(op_ret(), 5), block);
  endfunction

  task automatic learn_rsp_pairs(logic [41:0] address);
    verdict_t learns [$];
    for (int position = 1; position < 6; position += 2) learns.push_back(learn_distance(address, position, 0));
    send_learns(learns);
  endtask

  // g at every edge until four edges after a write of CTRL takes effect, which is the edge at which axi_bvalid
  // rises. groups accepted up to that edge see the old rsp_pair_disable, and later ones the new value
  task automatic groups_across_write(group_t g, logic [5:0] candidates, logic [5:0] paired, logic [47:0] pregs,
                                     logic old_disable, inout int csn);
    int unsigned first = 0;
    int unsigned effect = 0;
    int unsigned limit = edge_count + WAIT_LIMIT;
    logic [5:0] rsp_loads = '0;
    for (int i = 0; i < 6; i++)
      rsp_loads[i] = g.slot[i].valid && g.slot[i].base_valid && g.slot[i].base == RSP
                     && (g.slot[i].kind == KIND_LOAD || g.slot[i].kind == KIND_POP || g.slot[i].kind == KIND_RET);
    while (effect == 0 || edge_count < effect + 4) begin
      logic rsp_off;
      put_group(g);
      cycle();
      if (group_edge != edge_count) fail($sformatf("cycle %0d group refused beside a write of CTRL", edge_count));
      if (first == 0) first = edge_count;
      if (effect == 0 && axi_bvalid) effect = edge_count;
      rsp_off = (effect == 0 || effect == edge_count) ? old_disable : !old_disable;
      expect_group(edge_count, candidates, paired & ~(rsp_off ? rsp_loads : 6'b0), pregs, csn);
      if (csn >= 0) csn += $countones(candidates);
      if (edge_count > limit) begin
        fail("write of CTRL never took effect");
        break;
      end
    end
    check("groups accepted before the write of CTRL took effect", 32'd1, 32'(first < effect));
  endtask

  // load pairing
  task automatic test_pairing();
    int unsigned e;
    int csn = 0;
    verdict_t learns [$];
    logic [41:0] overwrite_address [10];
    logic [41:0] first_block = block_address(40, 1);
    logic [41:0] second_block = block_address(41, 1);
    logic [41:0] stack_block = block_address(50, 1);
    logic [41:0] epoch_block = block_address(51, 1);
    logic [41:0] call_block = block_address(52, 1);
    logic [41:0] indexed_block = block_address(53, 1);
    logic [41:0] site_block = block_address(60, 1);
    int rule3_slot [$];
    int rule3_later [$];
    int rule3_distance [$];
    logic [41:0] low_block = block_address(62, 1);
    logic [41:0] high_block = block_address(63, 1);
    logic [31:0] last_store_disp = '0;
    logic [7:0] last_store_preg = '0;
    logic [41:0] rsp_block = block_address(64, 1);
    logic [41:0] rsp_store_block = block_address(65, 1);
    logic [41:0] rsp_late_block = block_address(66, 1);
    group_t rsp_store_group;

    // loads in every slot, with each count of later stores, just inside and just outside rule 3
    for (int slot = 0; slot < 6; slot++)
      for (int later = 0; later <= (slot == 0 ? 0 : 5 - slot); later++) begin
        for (int outside = 0; outside < 2; outside++) begin
          rule3_slot.push_back(slot);
          rule3_later.push_back(later);
          rule3_distance.push_back(DEPTH - 1 - later + outside);
        end
      end

    power_on();
    wait_clear();
    configure(CTRL_ALL_STORES);

    // predictions for every case below
    for (int i = 0; i < 10; i++) begin
      int later = 1 + i / 2;
      int distance = (i % 2 == 0) ? DEPTH - 1 - later : DEPTH - later;
      overwrite_address[i] = block_address(16 + i, 1);
      learns.push_back(learn_distance(overwrite_address[i], 0, distance));
    end
    learns.push_back(learn_distance(first_block, 14, 1));
    learns.push_back(learn_distance(second_block, 1, 0));
    learns.push_back(learn_distance(stack_block, 3, 0));
    learns.push_back(learn_distance(stack_block, 4, 1));
    learns.push_back(learn_distance(epoch_block, 3, 0));
    learns.push_back(learn_distance(call_block, 2, 0));
    learns.push_back(learn_distance(indexed_block, 1, 0));
    learns.push_back(learn_distance(indexed_block, 3, 0));
    learns.push_back(learn_distance(indexed_block, 5, 0));
    learns.push_back(learn_site(site_block, 2));
    learns.push_back(learn_distance(site_block, 4, 0));
    foreach (rule3_slot[k])
      learns.push_back(learn_distance(block_address(700 + k, 1), rule3_slot[k], rule3_distance[k]));
    send_learns(learns);
    idle(20);

    // distance plus later stores against the depth
    for (int i = 0; i < 10; i++) begin
      int later = 1 + i / 2;
      int distance = (i % 2 == 0) ? DEPTH - 1 - later : DEPTH - later;
      logic [31:0] disp = 32'h100 + 32'(8 * i);
      logic [7:0] target_preg = 8'(8'h40 + i);
      logic [7:0] overwrite_preg = 8'(8'hC0 + i);
      int placed = 0;
      int slot = 1;
      int load_csn;
      group_t g;

      idle(5);
      send_flush(0);
      send_fetch(1, overwrite_address[i]);

      // target store and fillers
      g = group_of(op_store(RBX, disp, target_preg));
      while (placed < distance) begin
        if (slot == 6) begin
          send_group(g, e);
          g = group_of(op_empty());
          slot = 0;
        end
        g.slot[slot] = filler_store(placed);
        placed++;
        slot++;
      end
      send_group(g, e);
      csn += 1 + distance;
      idle(2);

      // load, then a store to its address
      g = group_of(at(op_load(RBX, disp, RAX), 0), op_nop(), op_nop(), op_nop(), op_nop(), op_nop(), 1);
      for (int j = 1; j < later; j++) g.slot[j] = filler_store(40 + j);
      g.slot[later] = op_store(RBX, disp, overwrite_preg);
      send_group(g, e);
      load_csn = csn;
      expect_override(e, 0, 1'b0, 0, distance + later < DEPTH, distance + later < DEPTH ? target_preg : 8'h00, load_csn);
      if (distance + later < DEPTH) paired_expected++;
      for (int j = 1; j < 6; j++) begin
        expect_csn(e, j, j <= later ? load_csn + j - 1 : load_csn + later);
        expect_pairing(e, j, 1'b0, 8'h00);
      end
      csn += later;
    end

    // the same with the load in every slot, where the last later store overwrites the target unless rule 3 holds
    foreach (rule3_slot[k]) begin
      int slot = rule3_slot[k];
      int later = rule3_later[k];
      int distance = rule3_distance[k];
      logic [31:0] disp = 32'h180 + 32'(8 * k);
      logic [7:0] target_preg = 8'(8'h20 + k);
      int placed = 0;
      int position = 1;
      group_t g;

      idle(5);
      send_flush(0);
      send_fetch(1, block_address(700 + k, 1));
      g = group_of(op_store(RBX, disp, target_preg));
      while (placed < distance) begin
        if (position == 6) begin
          send_group(g, e);
          g = group_of(op_empty());
          position = 0;
        end
        g.slot[position] = filler_store(placed);
        placed++;
        position++;
      end
      send_group(g, e);
      csn += 1 + distance;
      idle(2);

      g = group_of(op_nop(), op_nop(), op_nop(), op_nop(), op_nop(), op_nop(), 1);
      g.slot[slot] = at(op_load(RBX, disp, RAX), slot);
      for (int j = 1; j <= later; j++)
        g.slot[slot + j] = j == later ? op_store(RBX, disp, 8'hCF) : filler_store(48 + j);
      send_group(g, e);
      expect_override(e, slot, 1'b0, 0, distance + later < DEPTH, distance + later < DEPTH ? target_preg : 8'h00, csn);
      if (distance + later < DEPTH) paired_expected++;
      csn += later;
    end

    // groups spanning two fetch blocks
    send_fetch(2, first_block);
    send_fetch(3, second_block);
    idle(3);
    send_group(group_of(at(op_store(RSI, 32'h20, 8'h21), 12), at(op_store(RSI, 32'h28, 8'h22), 13),
                        at(op_load(RSI, 32'h20, RAX), 14), at(op_nop(), 0, 1), at(op_load(RSI, 32'h28, RCX), 1, 1),
                        at(op_load(RSI, 32'h28, RDX), 14, 1), 2, 3), e);
    expect_paired_slot(e, 2, 1'b1, 8'h21);
    expect_paired_slot(e, 4, 1'b1, 8'h22);
    expect_paired_slot(e, 5, 1'b0, 8'h00);
    expect_csn(e, 0, csn);
    expect_csn(e, 1, csn + 1);
    expect_csn(e, 5, csn + 2);
    csn += 2;
    send_group(group_of(at(op_store(RSI, 32'h30, 8'h23), 0), at(op_load(RSI, 32'h30, RAX), 1),
                        at(op_store(RSI, 32'h38, 8'h24), 12, 1), at(op_store(RSI, 32'h40, 8'h25), 13, 1),
                        at(op_load(RSI, 32'h38, RCX), 14, 1), at(op_load(RSI, 32'h40, RDX), 1, 1), 3, 2), e);
    expect_paired_slot(e, 1, 1'b1, 8'h23);
    expect_paired_slot(e, 4, 1'b1, 8'h24);
    expect_paired_slot(e, 5, 1'b0, 8'h00);
    expect_csn(e, 3, csn + 2);
    expect_csn(e, 4, csn + 3);
    csn += 3;
    send_group(group_of(at(op_store(RSI, 32'h48, 8'h26), 12), at(op_store(RSI, 32'h50, 8'h27), 13, 1),
                        at(op_load(RSI, 32'h48, RAX), 14, 1), op_nop(), op_nop(), op_nop(), 2, 2), e);
    expect_paired_slot(e, 2, 1'b1, 8'h26);
    csn += 2;

    // stack offset keys
    send_fetch(4, stack_block);
    send_fetch(5, epoch_block);
    send_fetch(6, call_block);
    idle(3);
    send_group(group_of(at(op_rsp_write(), 0), at(op_push(8'h31), 1), at(op_push(8'h32), 2), at(op_pop(RCX), 3),
                        at(op_pop(RBX), 4), at(op_nop(), 5), 4), e);
    expect_paired_slot(e, 3, 1'b1, 8'h32);
    expect_paired_slot(e, 4, 1'b1, 8'h31);
    expect_csn(e, 1, csn);
    expect_csn(e, 2, csn + 1);
    expect_csn(e, 3, csn + 2);
    csn += 2;
    send_group(group_of(at(op_push(8'h33), 0), at(op_rsp_write(), 1), at(op_adjust(-8), 2), at(op_pop(RAX), 3),
                        at(op_load(RSP, 0, RCX), 4), at(op_nop(), 5), 5), e);
    expect_paired_slot(e, 3, 1'b0, 8'h00);
    expect_paired_slot(e, 4, 1'b0, 8'h00);
    csn += 1;
    send_group(group_of(at(op_call(8'h34), 0), at(op_nop(), 1), at(op_ret(), 2), op_empty(), op_empty(), op_empty(),
                        6), e);
    expect_paired_slot(e, 2, 1'b1, 8'h34);
    expect_csn(e, 2, csn + 1);
    csn += 1;

    // unpairable accesses
    send_fetch(7, indexed_block);
    idle(3);
    begin
      group_t g;
      g = group_of(at(op_store(RBX, 32'h80, 8'h41), 0), at(op_load(RBX, 32'h80, RAX), 1),
                   at(op_store(RBX, 32'h88, 8'h42), 2), at(op_load(RBX, 32'h88, RCX), 3),
                   at(op_store(RBX, 32'h90, 8'h43), 4), at(op_load(RBX, 32'h80, RDX), 5), 7);
      g.slot[1].indexed = 1'b1;
      g.slot[2].indexed = 1'b1;
      g.slot[4].base_valid = 1'b0;
      send_group(g, e);
      expect_paired_slot(e, 1, 1'b0, 8'h00);
      expect_paired_slot(e, 3, 1'b0, 8'h00);
      expect_paired_slot(e, 5, 1'b1, 8'h41);
      for (int j = 1; j < 6; j++) expect_csn(e, j, csn + 1);
      csn += 1;
    end

    // pair_enable off
    write_register(REG_CTRL, 32'h0000_000A);
    send_fetch(8, call_block);
    idle(3);
    send_group(group_of(at(op_call(8'h35), 0), at(op_nop(), 1), at(op_ret(), 2), op_empty(), op_empty(), op_empty(),
                        8), e);
    expect_paired_slot(e, 2, 1'b0, 8'h00);
    csn += 1;

    // store-site candidates
    write_register(REG_CTRL, CTRL_RESET);
    send_fetch(9, site_block);
    idle(3);
    send_group(group_of(at(op_store(RDX, 8, 8'h51), 0), at(op_nop(), 1), at(op_store(RDX, 16, 8'h52), 2),
                        at(op_nop(), 3), at(op_load(RDX, 16, RAX), 4), at(op_load(RDX, 8, RCX), 5), 9), e);
    expect_csn(e, 0, csn);
    expect_csn(e, 2, csn);
    expect_csn(e, 3, csn + 1);
    expect_paired_slot(e, 4, 1'b1, 8'h52);
    expect_paired_slot(e, 5, 1'b0, 8'h00);
    csn += 1;
    send_group(group_of(at(op_store(RDX, 8, 8'h53), 0), at(op_nop(), 1), at(op_store(RDX, 16, 8'h54), 2),
                        at(op_nop(), 3), op_empty(), op_empty(), 15), e);
    expect_csn(e, 3, csn);

    // every displacement bit of every slot, set and clear on both sides of a pair
    write_register(REG_CTRL, CTRL_ALL_STORES);
    learns.delete();
    for (int i = 0; i < 6; i++) learns.push_back(learn_distance(i < 3 ? low_block : high_block, i, 0));
    send_learns(learns);
    idle(24);
    send_fetch(10, low_block);
    send_fetch(11, high_block);
    idle(3);
    for (int bit_index = 0; bit_index < 32; bit_index++)
      for (int pattern = 0; pattern < 4; pattern++) begin
        bit odd_loads = pattern < 2;
        bit bit_set = pattern % 2 == 0;
        group_t g = group_of(op_empty(), op_empty(), op_empty(), op_empty(), op_empty(), op_empty(), 10, 11);
        logic [31:0] disp [6];
        logic [7:0] target [6];
        for (int i = 0; i < 6; i++) begin
          logic [31:0] base = 32'h0123_4560 + 32'(64 * (4 * bit_index + pattern)) + 32'(8 * (i / 2));
          disp[i] = bit_set ? base | (32'd1 << bit_index) : base & ~(32'd1 << bit_index);
        end
        for (int i = 0; i < 6; i++) begin
          bit load = (i % 2 == 1) == odd_loads;
          logic [31:0] key = disp[load ? (i == 0 ? 1 : i - 1) : i];
          if (load && i == 0) key = last_store_disp;
          g.slot[i] = load ? at(op_load(RBP, key, RAX), i, i >= 3) :
                             at(op_store(RBP, key, 8'(8'hA0 + i)), i, i >= 3);
          target[i] = i == 0 ? last_store_preg : 8'(8'hA0 + i - 1);
        end
        for (int i = 0; i < 6; i++)
          if ((i % 2 == 1) != odd_loads) begin
            last_store_disp = disp[i];
            last_store_preg = 8'(8'hA0 + i);
          end
        send_group(g, e);
        for (int i = 0; i < 6; i++)
          if ((i % 2 == 1) == odd_loads) expect_paired_slot(e, i, 1'b1, target[i]);
        csn += 3;
      end

    // rsp_pair_disable against loads, pops and rets with and without base rsp
    learns.delete();
    learns.push_back(learn_distance(rsp_store_block, 1, 0));
    learns.push_back(learn_distance(rsp_store_block, 2, 2));
    learns.push_back(learn_distance(rsp_late_block, 0, 0));
    learns.push_back(learn_distance(rsp_late_block, 1, 2));
    send_learns(learns);
    learn_rsp_pairs(rsp_block);
    idle(24);
    send_fetch(12, rsp_block);
    send_fetch(13, rsp_store_block);
    send_fetch(14, rsp_late_block);
    idle(3);
    rsp_store_group = group_of(at(op_store(RSP, 32'h40, 8'hB4), 0), at(op_load(RSP, 32'h40, RDX), 1),
                               at(op_load(RBP, 32'h300, RAX), 2), at(op_nop(), 3), at(op_nop(), 4), at(op_nop(), 5),
                               13);
    write_register(REG_CTRL, CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);
    send_group(rsp_pair_group(12, 8'hB1), e);
    expect_group(e, 6'b010101, 6'b001000, slot_pregs(0, 8'hB1, 0, 8'hB2, 0, 8'hB3), csn);
    csn += 3;
    send_group(rsp_store_group, e);
    expect_group(e, 6'b000001, 6'b000100, slot_pregs(0, 8'hB4, 8'hB2, 0, 0, 0), csn);
    csn += 1;

    // the store with base rsp written while the bit was 1 pairs once it is 0
    write_register(REG_CTRL, CTRL_ALL_STORES);
    send_group(group_of(at(op_load(RSP, 32'h40, RAX), 0), at(op_load(RBP, 32'h300, RBX), 1), at(op_nop(), 2),
                        at(op_nop(), 3), at(op_nop(), 4), at(op_nop(), 5), 14), e);
    expect_group(e, 6'b000000, 6'b000011, slot_pregs(8'hB4, 8'hB2, 0, 0, 0, 0), csn);
    send_group(rsp_pair_group(12, 8'hB5), e);
    expect_group(e, 6'b010101, 6'b101010, slot_pregs(0, 8'hB5, 0, 8'hB6, 0, 8'hB7), csn);
    csn += 3;
    rsp_store_group.slot[0].data_preg = 8'hB8;
    send_group(rsp_store_group, e);
    expect_group(e, 6'b000001, 6'b000110, slot_pregs(0, 8'hB8, 8'hB6, 0, 0, 0), csn);
    csn += 1;

    // no load pairs with pair_enable 0
    write_register(REG_CTRL, 32'h0000_000E);
    send_group(rsp_pair_group(12, 8'hB9), e);
    expect_group(e, 6'b010101, 6'b000000, '0, csn);
    csn += 3;
    write_register(REG_CTRL, CTRL_ALL_STORES);

    idle(8);
    read_register(REG_PAIRED, 32'(paired_expected));
    read_register(REG_GROUPS, groups_accepted);
  endtask

  function automatic bit inputs_idle();
    return !(|rn_valid || fb_valid || |ls_vd_valid || rn_flush);
  endfunction

  // flush with groups, fetch blocks and verdicts in flight
  task automatic test_flush();
    int unsigned e;
    int unsigned first_group = 0;
    int unsigned flush_at = 0;
    int csn = 0;
    logic [41:0] kept_block = block_address(70, 1);
    logic [41:0] dropped_block = block_address(71, 1);
    logic [41:0] queued_block = block_address(72, 1);
    verdict_t learns [$];

    power_on();
    wait_clear();
    configure(CTRL_ALL_STORES);
    learns.push_back(learn_distance(kept_block, 1, 0));
    learns.push_back(learn_distance(dropped_block, 1, 0));
    send_learns(learns);
    idle(20);

    // flush at step 0
    for (int t = -5; t <= 5; t++) begin
      if (t < 0) put_group(group_of(op_store(RBX, 32'(8 * (t + 5)), 8'('h60 + t + 5)), op_adjust(-16)));
      if (t == -3) put_fetch(11, kept_block);
      if (t == -1) begin
        put_fetch(9, dropped_block);
        put_verdict(0, verdict(VD_MISPAIR, 8'h77, queued_block, 3));
        put_verdict(1, learn_distance(queued_block, 1, 0));
      end
      if (t == 0) begin
        put_flush('h123);
        put_group(group_of(op_store(RBX, 32'h200, 8'h6F), op_push(8'h6E)));
        put_fetch(10, kept_block);
        put_verdict(0, '0);
        put_verdict(1, verdict(VD_MISPAIR, 8'h78, queued_block, 4));
      end
      if (t == 1) put_group(group_of(op_nop(), op_push(8'h71)));
      if (t == 3) put_group(group_of(at(op_store(RCX, 8, 8'h61), 0), at(op_load(RCX, 8, RAX), 1), op_empty(),
                                     op_empty(), op_empty(), op_empty(), 10));
      if (t == 4) put_group(group_of(at(op_store(RCX, 16, 8'h62), 0), at(op_load(RCX, 16, RAX), 1), op_empty(),
                                     op_empty(), op_empty(), op_empty(), 9));
      if (t == 5) put_group(group_of(at(op_store(RCX, 24, 8'h63), 0), at(op_load(RCX, 24, RAX), 1), op_empty(),
                                     op_empty(), op_empty(), op_empty(), 11));
      cycle();
      if (!inputs_idle()) fail($sformatf("flush sequence step %0d not accepted", t));

      // killed and surviving overrides
      if (t == -5) begin
        first_group = group_edge;
        expect_valid(first_group, 6'b000011);
        expect_csn(first_group, 0, csn);
      end

      // replays around the flush
      if (t == -1) begin
        expect_replay(verdict_edge, 0, 8'h77);
        expect_no_replay(verdict_edge, 1);
      end
      if (t == 0) begin
        flush_at = flush_edge;
        if (flush_at != first_group + 5) fail("flush sequence out of step");
        for (int i = 1; i <= 5; i++) expect_no_override(flush_at + i);
        expect_replay(flush_at, 1, 8'h78);
        expect_no_replay(flush_at, 0);

        // killed groups at n - 5 to n - 3 counted their stores by edge n
        csn += 3;
      end
      if (t == 1) begin
        expect_override(group_edge, 0, 1'b0, 'h123, 1'b0, 8'h00, csn);
        expect_override(group_edge, 1, 1'b0, 'h123, 1'b0, 8'h00, csn);
        csn += 1;
      end
      if (t == 3) begin
        expect_override(group_edge, 0, 1'b0, 'h123 - 8, 1'b0, 8'h00, csn);
        expect_override(group_edge, 1, 1'b0, 'h123 - 8, 1'b1, 8'h61, csn + 1);
        csn += 1;
      end
      if (t == 4) begin
        expect_pairing(group_edge, 1, 1'b0, 8'h00);
        expect_csn(group_edge, 1, csn + 1);
        csn += 1;
      end
      if (t == 5) begin
        expect_pairing(group_edge, 1, 1'b0, 8'h00);
        csn += 1;
      end
    end
    idle(8);

    // training kept across the flush
    send_fetch(12, queued_block);
    idle(3);
    send_group(group_of(at(op_store(RCX, 32, 8'h64), 0), at(op_load(RCX, 32, RAX), 1), op_empty(), op_empty(),
                        op_empty(), op_empty(), 12), e);
    expect_pairing(e, 1, 1'b1, 8'h64);
    expect_csn(e, 1, csn + 1);
    csn += 1;
    idle(6);

    // back-to-back flushes
    send_flush(100);
    put_flush(-200);
    cycle();
    send_group(group_of(op_nop(), op_call()), e);
    expect_override(e, 0, 1'b0, -200, 1'b0, 8'h00, csn);
    expect_override(e, 1, 1'b0, -200, 1'b0, 8'h00, csn);
    csn += 1;
    idle(6);

    // buffer entries invalid after a flush, for every slot, way and select
    begin
      logic [41:0] low_block = block_address(74, 1);
      logic [41:0] high_block = block_address(75, 1);
      logic [31:0] disp = 32'h300;
      logic [7:0] preg = 8'hD0;
      logic [31:0] last_disp = '0;
      logic [7:0] last_preg = '0;
      learns.delete();
      for (int i = 0; i < 8; i++) learns.push_back(learn_distance(i < 4 ? low_block : high_block, i, 0));
      send_learns(learns);

      // the last learn writes its bank 22 edges after the first is queued, so the fetch reads wait for it
      idle(32);
      send_fetch(13, low_block);
      send_fetch(14, high_block);
      idle(3);

      // loads in odd slots, then in even slots, each naming the store just before it; the position of a load
      // picks the way, low block positions 0 to 3 and high block positions 4 to 7 holding ways 0 to 3
      for (int flushed = 0; flushed < 2; flushed++) begin
        if (flushed) begin
          idle(6);
          send_flush(0);
          idle(2);
        end
        for (int way = 0; way < 4; way++)
        for (int swapped = 0; swapped < 2; swapped++) begin
          for (int odd = 1; odd >= 0; odd--) begin
            group_t g;
            logic [7:0] target [6];
            g = group_of(op_empty(), op_empty(), op_empty(), op_empty(), op_empty(), op_empty(), swapped ? 14 : 13,
                         swapped ? 13 : 14);
            for (int i = 0; i < 6; i++) begin
              if (i % 2 == odd) begin
                g.slot[i] = at(op_load(RDX, last_disp, RAX), i < 3 ? way : 4 + way, (i >= 3) != swapped);
                target[i] = last_preg;
              end
              else begin
                g.slot[i] = at(op_store(RDX, disp, preg), i, (i >= 3) != swapped);
                last_disp = disp;
                last_preg = preg;
                disp += 8;
                preg++;
              end
            end
            send_group(g, e);
            for (int i = odd; i < 6; i += 2) expect_pairing(e, i, !flushed, target[i]);
          end
        end
      end
      idle(6);
    end

    // flush amid full groups
    for (int t = 0; t < 4; t++) begin
      put_group(group_of(op_store(RDX, 0, 8'h01), op_store(RDX, 8, 8'h02), op_push(8'h03), op_call(), op_pop(RAX),
                         op_ret()));
      if (t == 2) put_flush(7);
      cycle();
    end
    settle();
    send_group(group_of(op_nop()), e);
    expect_at(e + 5, 0, F_DELTA, 32'd7);
    idle(8);
    read_register(REG_GROUPS, groups_accepted);
  endtask

  task automatic axi_wait(int edges);
    int unsigned target = axi_edge_count + edges;
    while (axi_edge_count < target) step();
  endtask

  // register access
  task automatic test_axi();
    int unsigned v;
    int unsigned e;
    logic [11:0] unmapped [6] = '{12'h00C, 12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] unaligned [5] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h011};
    logic [11:0] counters [6] = '{REG_GROUPS, REG_PAIRED, REG_SYNCS, REG_REPLAYS, REG_VERDICTS, REG_DISPLACED};
    logic [41:0] rsp_block = block_address(70, 1);
    int csn = 0;

    power_on();

    // reset values
    read_register(REG_CTRL, CTRL_RESET);
    read_register(REG_THRESH, THRESH_RESET);
    read_register(REG_INFO, INFO_VALUE);
    foreach (counters[i]) read_register(counters[i], 32'd0);

    // unmapped and unaligned addresses
    foreach (unmapped[i]) begin
      read_response(unmapped[i], RESP_SLVERR);
      write_register(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    foreach (unaligned[i]) begin
      read_response(unaligned[i], RESP_SLVERR);
      write_register(unaligned[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    read_register(REG_CTRL, CTRL_RESET);
    read_register(REG_THRESH, THRESH_RESET);

    // reserved bits read as zero
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    // bit 2 now holds rsp_pair_disable
    read_register(REG_CTRL, 32'h0000_000F);
    write_register(REG_THRESH, 32'hFFFF_FFFF);
    read_register(REG_THRESH, 32'h0000_0077);

    // byte strobes
    write_register(REG_THRESH, 32'h0000_0012, RESP_OKAY, 4'h1);
    read_register(REG_THRESH, 32'h0000_0012);
    write_register(REG_THRESH, 32'h0000_0055, RESP_OKAY, 4'h0);
    read_register(REG_THRESH, 32'h0000_0012);
    write_register(REG_THRESH, 32'h0000_0033, RESP_OKAY, 4'hE);
    read_register(REG_THRESH, 32'h0000_0012);
    // bit 2 now holds rsp_pair_disable, set by the write of 0xFFFF_FFFF
    write_register(REG_CTRL, 32'h0000_0000, RESP_OKAY, 4'h2);
    read_register(REG_CTRL, 32'h0000_000F);
    // bit 2 now holds rsp_pair_disable
    write_register(REG_CTRL, 32'h0000_0004, RESP_OKAY, 4'h1);
    read_register(REG_CTRL, 32'h0000_0004);
    write_register(REG_CTRL, 32'h0000_0000, RESP_OKAY, 4'hE);
    read_register(REG_CTRL, 32'h0000_0004);

    // one bit at a time
    for (int k = 0; k < 8; k++) begin
      write_register(REG_CTRL, 32'd1 << k, RESP_OKAY, 4'h1);
      read_register(REG_CTRL, (32'd1 << k) & 32'h0000_000F);
    end
    write_register(REG_CTRL, 32'h0000_00FB);
    read_register(REG_CTRL, 32'h0000_000B);

    // read-only registers keep their values
    write_register(REG_INFO, 32'h0000_0000);
    read_register(REG_INFO, INFO_VALUE);
    foreach (counters[i]) begin
      write_register(counters[i], 32'h0000_1234);
      read_register(counters[i], 32'd0);
    end
    write_register(REG_THRESH, 32'h0000_0004);
    read_register(REG_CTRL, 32'h0000_000B);

    // channel order
    write_register(REG_THRESH, 32'h0000_0021, RESP_OKAY, 4'hF, 1, 3);
    read_register(REG_THRESH, 32'h0000_0021);
    write_register(REG_THRESH, 32'h0000_0065, RESP_OKAY, 4'hF, 2, 5);
    read_register(REG_THRESH, 32'h0000_0065);
    write_register(REG_CTRL, 32'h0000_0001, RESP_OKAY, 4'hF, 1, 0);
    write_register(REG_CTRL, 32'h0000_0008, RESP_OKAY, 4'hF, 2, 0);
    read_register(REG_CTRL, 32'h0000_0008);

    // write response held by bready
    axi_bready = 1'b0;
    fork
      write_register(REG_THRESH, 32'h0000_0047);
      begin
        axi_wait(6);
        check("bvalid while bready is low", 32'd1, 32'(axi_bvalid));
        axi_wait(2);
        axi_bready = 1'b1;
      end
    join
    read_register(REG_THRESH, 32'h0000_0047);

    // a write offered while a response waits
    axi_bready = 1'b0;
    offer_write(REG_THRESH, 32'h0000_0052);
    axi_wait(2);
    check("bvalid held", 32'd1, 32'(axi_bvalid));
    begin
      int unsigned offered = edge_count;
      axi_wdata = 32'h0000_0025;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_wait(6);
      check("address refused while bvalid waits", 32'd1, 32'(aw_edge < offered));
      check("data refused while bvalid waits", 32'd1, 32'(w_edge < offered));
      axi_bready = 1'b1;
      offer_write(REG_THRESH, 32'h0000_0025);
      axi_wait(4);
    end
    read_register(REG_THRESH, 32'h0000_0025);

    // read data held by rready
    axi_rready = 1'b0;
    fork
      read_register(REG_INFO, INFO_VALUE);
      begin
        axi_wait(5);
        check("rvalid while rready is low", 32'd1, 32'(axi_rvalid));
        check("rdata while rready is low", INFO_VALUE, axi_rdata);
        axi_wait(2);
        axi_rready = 1'b1;
      end
    join

    // error response held by rready
    axi_rready = 1'b0;
    fork
      read_response(12'h00C, RESP_SLVERR);
      begin
        axi_wait(5);
        check("rresp while rready is low", 32'(RESP_SLVERR), 32'(axi_rresp));
        axi_wait(2);
        axi_rready = 1'b1;
      end
    join

    // read and write at one edge
    fork
      write_register(REG_THRESH, 32'h0000_0013);
      read_register(REG_THRESH, 32'h0000_0025);
    join
    read_register(REG_THRESH, 32'h0000_0013);

    // back-to-back transfers
    fork
      begin
        for (int i = 0; i < 4; i++) write_register(REG_THRESH, 32'(8'h10 + i));
      end
      begin
        for (int i = 0; i < 4; i++) read_register(REG_INFO, INFO_VALUE);
      end
    join
    read_register(REG_THRESH, 32'h0000_0013);

    // counters
    configure(CTRL_RESET);
    wait_clear();
    send_group(group_of(op_push(8'h01), op_read_rsp(RBP), op_nop()), e);
    send_group(group_of(op_ret(16'd600), op_nop()), e);
    send_group(group_of(op_nop(), op_nop(), op_nop(), op_nop(), op_nop(), op_nop()), e);
    send_verdicts(verdict(VD_MISPAIR, 8'h11, block_address(5, 2), 1), verdict(VD_MISPAIR, 8'h12, block_address(6, 2), 1),
                  v);
    expect_replay(v, 0, 8'h11);
    expect_replay(v, 1, 8'h12);
    send_verdicts(verdict(VD_IGNORED, 8'h13, block_address(5, 2), 1), verdict(VD_CONFIRM, 8'h14, block_address(6, 2), 1),
                  v);
    expect_no_replay(v, 0);
    expect_no_replay(v, 1);
    write_register(REG_CTRL, 32'h0000_0001);
    send_verdicts(verdict(VD_MISPAIR, 8'h15, block_address(5, 2), 1), '0, v);
    expect_replay(v, 0, 8'h15);
    idle(8);
    read_register(REG_GROUPS, 32'd3);
    read_register(REG_SYNCS, 32'd2);
    read_register(REG_REPLAYS, 32'd3);
    read_register(REG_VERDICTS, 32'd3);
    read_register(REG_PAIRED, 32'd0);
    read_register(REG_DISPLACED, 32'd0);

    // rsp_pair_disable set and cleared while a group is accepted at every edge
    configure(CTRL_ALL_STORES);
    learn_rsp_pairs(rsp_block);
    idle(20);
    send_fetch(9, rsp_block);
    idle(3);
    fork
      write_register(REG_CTRL, CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);
      groups_across_write(rsp_pair_group(9, 8'hC1), 6'b010101, 6'b101010, slot_pregs(0, 8'hC1, 0, 8'hC2, 0, 8'hC3),
                          1'b0, csn);
    join
    read_register(REG_CTRL, 32'h0000_000F);
    fork
      write_register(REG_CTRL, CTRL_ALL_STORES, RESP_OKAY, 4'h1);
      groups_across_write(rsp_pair_group(9, 8'hC4), 6'b010101, 6'b101010, slot_pregs(0, 8'hC4, 0, 8'hC5, 0, 8'hC6),
                          1'b1, csn);
    join
    idle(8);
    read_register(REG_GROUPS, groups_accepted);
    read_register(REG_PAIRED, 32'(paired_expected));
    read_register(REG_SYNCS, 32'd2);
  endtask

  // random traffic
  localparam int POOL_SIZE = 8;
  logic [41:0] address_pool [POOL_SIZE];
  int excluded_block = -1;
  bit traffic_on = 1'b0;
  int traffic_flush_percent = 0;

  function automatic void make_pool(int first_set);
    for (int i = 0; i < POOL_SIZE; i++) address_pool[i] = block_address(first_set + 3 * i, 1 + i % 3);
  endfunction

  function automatic logic [3:0] random_register();
    logic [3:0] names [8] = '{RAX, RCX, RDX, RBX, RBP, RSI, RDI, R12};
    return names[random_below(8)];
  endfunction

  function automatic logic [3:0] random_base();
    logic [3:0] names [5] = '{RSP, RSP, RBX, RBP, RSI};
    return names[random_below(5)];
  endfunction

  function automatic logic [31:0] random_disp();
    int choices [8] = '{0, 8, 16, 24, 32, -8, -16, 64};
    return 32'(choices[random_below(8)]);
  endfunction

  function automatic int random_adjust();
    int choices [10] = '{8, 16, -16, -32, 64, -64, 256, -256, 257, -300};
    return choices[random_below(10)];
  endfunction

  function automatic micro_op_t random_op();
    int pick = random_below(100);
    logic [63:0] bits = random64();
    logic [7:0] preg = bits[7:0];
    logic [1:0] size = chance(85) ? 2'd3 : bits[9:8];
    micro_op_t op;
    if (pick < 12) op = op_push(preg, size);
    else if (pick < 24) op = op_pop(random_register(), size);
    else if (pick < 28) op = op_call(preg);
    else if (pick < 32) op = op_ret(chance(85) ? 16'd0 : bits[31:16]);
    else if (pick < 44) op = op_load(random_base(), random_disp(), random_register());
    else if (pick < 54) op = op_store(random_base(), random_disp(), preg);
    else if (pick < 70) op = op_write(random_register());
    else if (pick < 75) op = op_adjust(random_adjust());
    else if (pick < 77) op = op_read_rsp(random_register());
    else if (pick < 79) op = op_rsp_write();
    else if (pick < 84) begin
      op = chance(50) ? op_load(random_base(), random_disp(), random_register()) :
                        op_store(random_base(), random_disp(), preg);
      op.indexed = 1'b1;
    end
    else begin
      op = micro_op_t'({random64(), random64()});
      op.valid = 1'b1;
      if (op.kind <= KIND_ADJUST && chance(50)) op.kind = KIND_NOP;
    end
    op.pos = bits[43:40];
    op.fb_sel = bits[44];
    return op;
  endfunction

  function automatic int random_block();
    int id;
    do id = random_below(16); while (id == excluded_block);
    return id;
  endfunction

  function automatic group_t random_group(int full_percent = 80);
    group_t g;
    for (int i = 0; i < 6; i++) g.slot[i] = random_op();
    if (!chance(full_percent)) begin
      logic [63:0] mask = random64();
      for (int i = 0; i < 6; i++) g.slot[i].valid = mask[i];
    end
    g.fb_id = 4'(random_block());
    g.fb_id_next = 4'(random_block());
    return g;
  endfunction

  // stores seen on the overrides, for the load-store unit's verdicts
  typedef struct packed {
    logic [5:0] csn;
    logic       cand;
  } store_seen_t;

  store_seen_t stores_seen [$];

  function automatic void see_stores(group_t g);
    for (int i = 0; i < 6; i++)
      if (ov_valid[i] && is_store(g.slot[i])) begin
        if (ov_cand[i]) note_candidate(g.slot[i].data_preg);
        stores_seen.push_back({ov_csn[6*i +: 6], ov_cand[i]});
        if (stores_seen.size() > 32) void'(stores_seen.pop_front());
      end
  endfunction

  function automatic verdict_t random_verdict();
    logic [63:0] bits = random64();
    verdict_t v;
    store_seen_t store;
    v = verdict(bits[1:0], bits[15:8], address_pool[random_below(POOL_SIZE)], random_below(16));
    store = stores_seen.size() > 0 ? stores_seen[random_below(stores_seen.size())] : '0;
    v.store_csn = store.csn;
    v.store_cand = store.cand;
    v.load_csn = v.store_csn + 6'(1 + random_below(6));
    v.store_addr = address_pool[random_below(POOL_SIZE)];
    v.store_pos = bits[27:24];
    return v;
  endfunction

  // renamer writes within reach of a flush
  typedef struct packed {
    int unsigned accepted;
    logic [3:0]  dest;
    logic [7:0]  previous;
    logic [7:0]  allocated;
  } write_t;

  localparam int RETIRE_EDGES = 10;
  write_t recent_writes [$];

  // store data from the map, and a free register for every write; false when the free list runs short
  function automatic bit rename_group(ref group_t g);
    logic [7:0] map [16] = rename_map;
    int allocated = 0;
    for (int i = 0; i < 6; i++) begin
      if (!g.slot[i].valid) continue;
      if (is_store(g.slot[i])) g.slot[i].data_preg = map[random_below(16)];
      if (g.slot[i].dest_valid) begin
        if (allocated >= free_list.size()) return 1'b0;
        map[g.slot[i].dest] = free_list[allocated];
        allocated++;
      end
    end
    return 1'b1;
  endfunction

  // a write retires long after its group, and its previous register is then released
  function automatic void commit_group(group_t g, int unsigned accepted);
    for (int i = 0; i < 6; i++) begin
      write_t w;
      if (!g.slot[i].valid || !g.slot[i].dest_valid) continue;
      w.accepted = accepted;
      w.dest = g.slot[i].dest;
      w.previous = rename_map[w.dest];
      w.allocated = free_list.pop_front();
      rename_map[w.dest] = w.allocated;
      preg_value[w.allocated] = values_made++;
      release_pending[w.previous] = 1'b1;
      schedule_release(w.previous, accepted + RETIRE_EDGES);
      recent_writes.push_back(w);
    end
    while (recent_writes.size() > 0 && recent_writes[0].accepted + 8 < accepted) void'(recent_writes.pop_front());
  endfunction

  // writes of killed groups are undone, and their registers released two edges after the flush
  function automatic void undo_killed(int unsigned flushed);
    for (int k = recent_writes.size() - 1; k >= 0; k--) begin
      write_t w = recent_writes[k];
      if (w.accepted + 4 < flushed || w.accepted >= flushed) continue;
      rename_map[w.dest] = w.previous;
      for (int q = 0; q < release_queue.size(); q++)
        if (release_queue[q].preg == w.previous && release_queue[q].due == w.accepted + RETIRE_EDGES) begin
          release_queue.delete(q);
          break;
        end
      release_pending[w.previous] = 1'b0;
      release_pending[w.allocated] = 1'b1;
      schedule_release(w.allocated, flushed + 2);
      recent_writes.delete(k);
    end
  endfunction

  task automatic run_traffic(int group_percent = 90, int fetch_percent = 60, int verdict_percent = 12);
    group_t sent [$];
    int unsigned sent_edge [$];
    while (traffic_on) begin
      logic [63:0] bits = random64();
      group_t g;
      bit offered = 1'b0;
      rn_valid = '0;
      rn_flush = 1'b0;
      if (chance(group_percent)) begin
        g = random_group();
        offered = rename_group(g);
        if (offered) put_group(g);
      end
      if (traffic_flush_percent > 0 && chance(traffic_flush_percent)) put_flush(int'(bits[11:0]));
      fb_valid = 1'b0;
      if (chance(fetch_percent)) put_fetch(random_block(), address_pool[random_below(POOL_SIZE)]);
      for (int lane = 0; lane < 2; lane++) begin
        put_verdict(lane, '0);
        if (chance(verdict_percent)) put_verdict(lane, random_verdict());
      end
      step();

      // renamer and load-store unit follow what was taken
      if (offered && group_edge == edge_count) begin
        commit_group(g, edge_count);
        sent.push_back(g);
        sent_edge.push_back(edge_count);
      end
      if (rn_flush && flush_edge == edge_count) undo_killed(edge_count);
      while (sent_edge.size() > 0 && sent_edge[0] + 5 <= edge_count) begin
        if (sent_edge[0] + 5 == edge_count) see_stores(sent[0]);
        void'(sent_edge.pop_front());
        void'(sent.pop_front());
      end
    end
    rn_valid = '0;
    rn_flush = 1'b0;
    fb_valid = 1'b0;
    ls_vd_valid = '0;
  endtask

  task automatic start_traffic(int group_percent = 90, int fetch_percent = 60, int verdict_percent = 12);
    traffic_on = 1'b1;
    fork
      run_traffic(group_percent, fetch_percent, verdict_percent);
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    step();
    step();
  endtask

  // wait for a group's overrides
  task automatic wait_override(int unsigned accepted);
    while (edge_count < accepted + 5) @(negedge clk);
    if (edge_count != accepted + 5) fail("override already gone");
  endtask

  // per-cycle reset checks
  bit core_in_reset_check = 1'b0;
  bit axi_in_reset_check = 1'b0;

  always @(negedge clk) begin
    if (core_in_reset_check) begin
      check("rn_ready in core reset", 32'd0, 32'(rn_ready));
      check("ls_vd_ready in core reset", 32'd0, 32'(ls_vd_ready));
    end
    if (axi_in_reset_check) begin
      check("axi_awready in axi reset", 32'd0, 32'(axi_awready));
      check("axi_wready in axi reset", 32'd0, 32'(axi_wready));
      check("axi_arready in axi reset", 32'd0, 32'(axi_arready));
      check("axi_bvalid in axi reset", 32'd0, 32'(axi_bvalid));
      check("axi_rvalid in axi reset", 32'd0, 32'(axi_rvalid));
      check("rn_ready in axi reset", 32'd1, 32'(rn_ready));
    end
  end

  // axi_bvalid and axi_rvalid fall with axi_rst_n and stay low while it is low, so they are checked just after its
  // fall and just after every clk edge while it is low
  int axi_responses_checked = 0;

  function automatic void check_responses_low(string when);
    axi_responses_checked++;
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      fail($sformatf("cycle %0d axi_bvalid %b axi_rvalid %b with axi_rst_n low, %s", edge_count, axi_bvalid, axi_rvalid,
                     when));
  endfunction

  always @(negedge axi_rst_n) begin
    #(quarter_ns / 8.0);
    if (compare_enable && !axi_rst_n) check_responses_low("just after its fall");
  end

  always @(clk) begin
    #(quarter_ns / 8.0);
    if (compare_enable && !axi_rst_n)
      check_responses_low(clk ? "just after a rising edge" : "just after a falling edge");
  end

  function automatic group_t probe_group(int block);
    return group_of(at(op_push(8'hF0), 0), at(op_store(RBX, 8, 8'hF1), 1), at(op_load(RBX, 8, RAX), 2),
                    at(op_adjust(-16), 3), at(op_nop(), 4), at(op_pop(RCX), 5), block);
  endfunction

  // core reset alone, in mid-traffic
  task automatic test_reset_core();
    int unsigned e;
    int unsigned release_edge;
    int unsigned groups_before;
    int unsigned first_group;
    int unsigned fall;
    logic [41:0] stale_block = block_address(90, 1);
    logic [41:0] rsp_block = block_address(91, 1);
    logic [31:0] data;
    logic [1:0] resp;
    verdict_t learns [$];

    power_on();
    wait_clear();
    configure(CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);
    learns.push_back(learn_distance(stale_block, 2, 0));
    send_learns(learns);
    idle(20);

    // live prediction-buffer entry
    send_fetch(5, stale_block);
    idle(3);
    send_group(probe_group(5), e);
    expect_pairing(e, 2, 1'b1, 8'hF1);

    make_pool(200);
    excluded_block = 5;
    start_traffic();
    repeat (40) step();

    // assertion with groups, fetch blocks and axi in flight
    fork
      axi_read(REG_GROUPS, data, resp);
      axi_write(REG_THRESH, 32'h0000_0035, 4'hF, resp);
      begin
        stop_traffic();
        for (int i = 0; i < 7; i++) begin
          put_group(probe_group(5));
          put_fetch(7, stale_block);
          cycle();
          if (i == 0) first_group = group_edge;
          if (i == 3) begin
            // p is the second edge after the fall, and the group from p - 5 leaves just after it
            rst_n = 1'b0;
            fall = edge_count;
            expect_at(fall + 1, MISC, F_RN_READY, 32'd1);
            expect_at(fall + 2, MISC, F_RN_READY, 32'd0);
            expect_at(fall + 2, MISC, F_VD_READY, 32'd0);
            expect_valid(fall + 2 - 5, 6'b111111);
            expect_quiet(fall + 3);
          end
        end
        check("first group before the assertion", fall - 3, first_group);
        check("group accepted at edge p", fall + 2, group_edge);
        check("fetch block accepted at edge p", fall + 2, fb_edge);
        rn_valid = '0;
        fb_valid = 1'b0;
        core_in_reset_check = 1'b1;
      end
    join

    // axi during the core reset
    read_register(REG_GROUPS, 32'd0, RESP_SLVERR);
    read_register(REG_VERDICTS, 32'd0, RESP_SLVERR);
    read_register(REG_DISPLACED, 32'd0, RESP_SLVERR);
    read_register(REG_CTRL, CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);
    read_register(REG_THRESH, 32'h0000_0035);
    write_register(REG_THRESH, 32'h0000_0036);
    read_register(REG_INFO, INFO_VALUE);
    repeat (4) step();

    // transfers waiting at release
    put_group(probe_group(5));
    put_fetch(6, stale_block);
    put_verdict(0, verdict(VD_MISPAIR, 8'h5A, stale_block, 2));
    core_in_reset_check = 1'b0;
    rst_n = 1'b1;
    release_edge = edge_count + 2;
    groups_before = groups_accepted;
    expect_at(release_edge - 1, MISC, F_RN_READY, 32'd0);
    expect_at(release_edge, MISC, F_RN_READY, 32'd1);
    expect_at(release_edge + 255, MISC, F_VD_READY, 32'd0);
    expect_at(release_edge + 256, MISC, F_VD_READY, 32'd1);
    while (|rn_valid || fb_valid) begin
      cycle();
      if (edge_count > release_edge + 4) begin
        fail("no transfer accepted after core reset");
        break;
      end
    end
    check("edge of the first group after reset", release_edge + 1, group_edge);
    check("edge of the first fetch block after reset", release_edge + 1, fb_edge);
    expect_stack(release_edge + 1, 6'b000000, 0, -8, -8, -8, -24, -24);
    expect_valid(release_edge + 1, 6'b111111);
    for (int i = 0; i < 6; i++) begin
      expect_csn(release_edge + 1, i, i < 2 ? i : 2);
      expect_cand(release_edge + 1, i, i < 2);
    end
    expect_pairing(release_edge + 1, 2, 1'b0, 8'h00);

    // groups during the clear
    for (int i = 0; i < 40; i++) begin
      put_group(group_of(op_push(8'(8'hF0 + i % 16)), op_pop(RAX), op_store(RSI, 32'(i * 8), 8'(8'hF0 + i % 16)),
                         op_load(RSI, 0, RDX), op_call(8'hFF), op_ret()));
      cycle();
      if (|rn_valid) fail("group refused during the clear");
    end
    settle();
    check("edge of the first verdict after reset", release_edge + 257, verdict_edge);
    expect_replay(release_edge + 257, 0, 8'h5A);
    idle(8);
    read_register(REG_GROUPS, groups_accepted - groups_before);
    read_register(REG_REPLAYS, 32'd1);
    read_register(REG_THRESH, 32'h0000_0036);
    read_register(REG_CTRL, CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);

    // tables cleared
    send_fetch(5, stale_block);
    idle(3);
    send_group(probe_group(5), e);
    expect_pairing(e, 2, 1'b0, 8'h00);
    idle(8);

    // rsp_pair_disable kept through the core reset
    write_register(REG_THRESH, THRESH_RESET);
    learn_rsp_pairs(rsp_block);
    idle(20);
    send_fetch(8, rsp_block);
    idle(3);
    send_group(rsp_pair_group(8, 8'hF8), e);
    expect_group(e, 6'b010101, 6'b001000, slot_pregs(0, 8'hF8, 0, 8'hF9, 0, 8'hFA), -1);
    write_register(REG_CTRL, CTRL_ALL_STORES);
    send_group(rsp_pair_group(8, 8'hFB), e);
    expect_group(e, 6'b010101, 6'b101010, slot_pregs(0, 8'hFB, 0, 8'hFC, 0, 8'hFD), -1);
    write_register(REG_CTRL, CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);
    write_register(REG_THRESH, 32'h0000_0036);
    idle(8);

    // release on either phase of clk_axi, after the shortest reset
    for (int phase = 0; phase < 2; phase++) begin
      while (int'(axi_phase) != phase) step();
      rst_n = 1'b0;
      repeat (3) step();
      rst_n = 1'b1;
      groups_before = groups_accepted;
      idle(4);
      for (int i = 0; i < 5 + phase; i++) send_group(probe_group(5), e);
      idle(8);
      read_register(REG_GROUPS, groups_accepted - groups_before);
      read_register(REG_PAIRED, 32'd0);
      read_register(REG_SYNCS, 32'd0);
      read_register(REG_REPLAYS, 32'd0);
      read_register(REG_VERDICTS, 32'd0);
      read_register(REG_DISPLACED, 32'd0);
    end

    // shortest reset in traffic, with a counter read in flight
    start_traffic();
    repeat (30) step();
    fork
      axi_read(REG_SYNCS, data, resp);
      begin
        step();
        rst_n = 1'b0;
        repeat (3) step();
        rst_n = 1'b1;
      end
    join
    repeat (300) step();
    stop_traffic();
    idle(8);
  endtask

  // axi reset alone, in mid-traffic
  task automatic test_reset_axi();
    int unsigned e;
    int unsigned axi_edges [3];
    int found;
    logic [41:0] probe_block = block_address(95, 1);
    verdict_t learns [$];
    group_t probe;
    int no_csn = -1;

    power_on();
    wait_clear();

    // responses waiting as axi_rst_n falls between two clk_axi edges, in the clk cycle before a clk_axi edge and in
    // the one after it. both fall with the input and stay low for the 12 clk edges that it is low, and are dropped
    for (int phase = 0; phase < 2; phase++) begin
      int unsigned fall;
      int unsigned first_axi;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      offer_write(REG_CTRL, CTRL_RESET);
      offer_read(REG_INFO);
      axi_wait(2);
      while (int'(axi_phase) != phase) step();
      check("bvalid waiting before the axi reset", 32'd1, 32'(axi_bvalid));
      check("rvalid waiting before the axi reset", 32'd1, 32'(axi_rvalid));
      axi_rst_n = 1'b0;
      fall = edge_count;
      first_axi = edge_count + (axi_phase ? 1 : 2);
      #(quarter_ns / 2.0);
      check_responses_low("before the first clk_axi edge after its fall");
      while (edge_count < fall + 12) begin
        step();
        if (edge_count == first_axi) check_responses_low("just after the first clk_axi edge that samples it");
      end
      axi_rst_n = 1'b1;
      repeat (8) step();
      check("bvalid after the axi reset", 32'd0, 32'(axi_bvalid));
      check("rvalid after the axi reset", 32'd0, 32'(axi_rvalid));
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      read_register(REG_CTRL, CTRL_RESET);
    end

    // push and pop at the reset threshold, so that the pop pairs under either setting
    learns.push_back(learn_site(probe_block, 9));
    learns.push_back(learn_distance(probe_block, 10, 0));
    send_learns(learns);
    learns.delete();
    configure(CTRL_ALL_STORES, 32'h0000_0033);
    learns.push_back(learn_site(probe_block, 0));
    learns.push_back(learn_distance(probe_block, 1, 0));
    send_learns(learns);
    idle(20);

    // probe under written settings
    probe = group_of(at(op_store(RBX, 8, 8'hF1), 0), at(op_load(RBX, 8, RAX), 1), at(op_store(RDI, 8, 8'hF2), 7),
                     at(op_nop(), 8), at(op_push(8'hF3), 9), at(op_pop(RCX), 10), 1);
    send_fetch(1, probe_block);
    idle(3);
    send_group(probe, e);
    expect_pairing(e, 1, 1'b1, 8'hF1);
    expect_pairing(e, 5, 1'b1, 8'hF3);
    expect_csn(e, 0, 0);
    expect_csn(e, 1, 1);
    expect_csn(e, 2, 1);
    expect_csn(e, 3, 2);
    expect_cand(e, 0, 1'b1);
    expect_cand(e, 2, 1'b1);

    make_pool(300);
    excluded_block = 1;
    start_traffic();
    repeat (30) step();

    // both responses waiting at the assertion
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    offer_write(REG_CTRL, 32'h0000_0007);
    offer_read(REG_THRESH);
    axi_wait(2);
    check("bvalid before axi reset", 32'd1, 32'(axi_bvalid));
    check("rvalid before axi reset", 32'd1, 32'(axi_rvalid));
    stop_traffic();

    // a probe at every clk edge, each taking CTRL and THRESH at its own edge
    begin
      int unsigned first_axi;
      int unsigned axi_b;
      int unsigned axi_b_next;
      axi_rst_n = 1'b0;
      first_axi = edge_count + (axi_phase ? 1 : 2);
      axi_b = first_axi + 2;
      axi_b_next = first_axi + 4;
      for (int i = 0; i < 10; i++) begin
        put_group(probe);
        cycle();
        if (group_edge != edge_count) fail("probe refused in axi reset");
        expect_cand(edge_count, 2, edge_count <= axi_b_next);
        expect_pairing(edge_count, 1, edge_count <= axi_b_next, 8'hF1);
        expect_pairing(edge_count, 5, edge_count > axi_b_next, 8'hF3);
        if (edge_count == axi_b - 1) begin
          check("axi_bvalid before edge b", 32'd0, 32'(axi_bvalid));
          check("axi_rvalid before edge b", 32'd0, 32'(axi_rvalid));
        end
        if (edge_count == axi_b) begin
          check("axi_awready after edge b", 32'd0, 32'(axi_awready));
          check("axi_wready after edge b", 32'd0, 32'(axi_wready));
          check("axi_arready after edge b", 32'd0, 32'(axi_arready));
          check("axi_bvalid after edge b", 32'd0, 32'(axi_bvalid));
          check("axi_rvalid after edge b", 32'd0, 32'(axi_rvalid));
          axi_in_reset_check = 1'b1;
        end
      end
    end
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    start_traffic();
    repeat (10) step();
    stop_traffic();

    // probe under default settings
    send_fetch(1, probe_block);
    idle(3);
    send_group(probe, e);
    wait_override(e);
    check("paired at default threshold", 32'd0, 32'(ov_paired[1]));
    check("site store is a candidate", 32'(6'(ov_csn[5:0] + 6'd1)), 32'(ov_csn[11:6]));
    check("store at position 7 is no candidate by default", 32'(ov_csn[17:12]), 32'(ov_csn[23:18]));
    check("ov_cand by default", 32'b0001, 32'(ov_cand[3:0]));
    check("pop with base rsp paired by default", 32'd1, 32'(ov_paired[5]));
    idle(4);

    // transfers waiting at release, and no response left from before
    axi_araddr = REG_THRESH;
    axi_arvalid = 1'b1;
    axi_awaddr = REG_CTRL;
    axi_awvalid = 1'b1;
    axi_wdata = CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_in_reset_check = 1'b0;
    axi_rst_n = 1'b1;
    found = 0;
    fork
      groups_across_write(probe, '0, 6'b100000, slot_pregs(0, 0, 0, 0, 0, 8'hF3), 1'b0, no_csn);
      begin
        int unsigned last = axi_edge_count;
        while (found < 3) begin
          step();
          if (axi_edge_count != last) begin
            axi_edges[found] = edge_count;
            found++;
            last = axi_edge_count;
            if (found == 2) begin
              check("axi_bvalid as the axi reset ends", 32'd0, 32'(axi_bvalid));
              check("axi_rvalid as the axi reset ends", 32'd0, 32'(axi_rvalid));
            end
          end
          if (ar_edge == edge_count) axi_arvalid = 1'b0;
          if (aw_edge == edge_count) axi_awvalid = 1'b0;
          if (w_edge == edge_count) axi_wvalid = 1'b0;
        end
        check("read address edge after axi reset", axi_edges[2], ar_edge);
        check("write address edge after axi reset", axi_edges[2], aw_edge);
        check("write data edge after axi reset", axi_edges[2], w_edge);
        axi_arvalid = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        while (r_edge <= ar_edge || b_edge <= aw_edge) begin
          step();
          if (edge_count > axi_edges[2] + 20) begin
            fail("no response after axi reset");
            break;
          end
        end
        check("read data after axi reset", THRESH_RESET, r_data_seen);
        check("read response after axi reset", 32'(RESP_OKAY), 32'(r_resp_seen));
        check("write response after axi reset", 32'(RESP_OKAY), 32'(b_resp_seen));
      end
    join
    read_register(REG_CTRL, CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);

    // counters kept their counts
    idle(8);
    read_register(REG_GROUPS, groups_accepted);

    // written settings again
    write_register(REG_THRESH, 32'h0000_0033);
    send_fetch(1, probe_block);
    idle(3);
    send_group(probe, e);
    expect_pairing(e, 1, 1'b1, 8'hF1);
    expect_pairing(e, 5, 1'b0, 8'h00);
    idle(8);
  endtask

  // released registers and access sizes
  function automatic micro_op_t sized(micro_op_t op, int size);
    micro_op_t resized = op;
    resized.size = 2'(size);
    return resized;
  endfunction

  // a release at the given edge, on the given lane, with other registers on the lanes below it
  function automatic void release_on_lane(logic [7:0] preg, int unsigned due, int lane);
    for (int d = 0; d < lane; d++) schedule_release(8'(8'hE8 + d), due);
    schedule_release(preg, due);
  endfunction

  task automatic test_release();
    int unsigned e;
    int unsigned s;
    int unsigned g;
    int unsigned due [$];
    logic [7:0] released [$];
    logic [41:0] block = block_address(180, 1);
    logic [41:0] site_block = block_address(181, 1);
    verdict_t learns [$];

    power_on();
    wait_clear();
    configure(CTRL_ALL_STORES);
    learns.push_back(learn_distance(block, 1, 0));
    learns.push_back(learn_distance(block, 4, 3));
    learns.push_back(learn_site(site_block, 6));
    send_learns(learns);
    idle(20);
    send_fetch(1, block);
    send_fetch(2, site_block);
    idle(3);

    // store and load in consecutive groups, released from the store's write to after the override
    for (int offset = 2; offset <= 6; offset++) begin
      logic [7:0] preg = 8'(8'h20 + offset);
      logic [31:0] disp = 32'h100 + 32'(8 * offset);
      send_group(group_of(at(op_store(RBX, disp, preg), 0), op_empty(), op_empty(), op_empty(), op_empty(),
                          op_empty(), 1), s);
      send_group(group_of(at(op_nop(), 0), at(op_load(RBX, disp, RAX), 1), op_empty(), op_empty(), op_empty(),
                          op_empty(), 1), g);
      release_on_lane(preg, g + offset, offset - 2);
      expect_cand(s, 0, 1'b1);
      expect_pairing(g, 1, offset == 6, preg);
      released.push_back(preg);
      due.push_back(g + offset);
      idle(8);
    end

    // store and load in one group, released from the store's write on
    for (int offset = 3; offset <= 6; offset++) begin
      logic [7:0] preg = 8'(8'h30 + offset);
      logic [31:0] disp = 32'h200 + 32'(8 * offset);
      send_group(group_of(at(op_store(RBX, disp, preg), 0), at(op_load(RBX, disp, RAX), 1), op_empty(), op_empty(),
                          op_empty(), op_empty(), 1), g);
      release_on_lane(preg, g + offset, offset - 1);
      expect_pairing(g, 1, offset == 6, preg);
      released.push_back(preg);
      due.push_back(g + offset);
      idle(8);
    end

    // release taken together with a flush, at the edge of the override
    begin
      logic [7:0] preg = 8'h3F;
      send_group(group_of(at(op_store(RBX, 32'h2F8, preg), 0), op_empty(), op_empty(), op_empty(), op_empty(),
                          op_empty(), 1), s);
      send_group(group_of(at(op_nop(), 0), at(op_load(RBX, 32'h2F8, RAX), 1), op_empty(), op_empty(), op_empty(),
                          op_empty(), 1), g);
      release_on_lane(preg, g + 5, 5);
      expect_pairing(g, 1, 1'b0, preg);
      idle(4);
      send_flush(0);
      check("flush at the override edge", g + 5, flush_edge);
      released.push_back(preg);
      due.push_back(g + 5);
      idle(8);
      send_fetch(1, block);
      send_fetch(2, site_block);
      idle(3);
    end

    // an older entry released long before its load, beside one that is kept
    for (int kept = 0; kept < 2; kept++) begin
      logic [7:0] preg = kept ? 8'h41 : 8'h40;
      send_group(group_of(at(op_store(RSI, 32'h80, preg), 0), at(op_store(RSI, 32'h88, 8'h42), 2),
                          at(op_store(RSI, 32'h90, 8'h43), 3), at(op_store(RSI, 32'h98, 8'h44), 5), op_empty(),
                          op_empty(), 1), s);
      if (!kept) begin
        schedule_release(preg, s + 5);
        released.push_back(preg);
        due.push_back(s + 5);
      end
      idle(12);
      send_group(group_of(at(op_load(RSI, 32'h80, RAX), 4), op_empty(), op_empty(), op_empty(), op_empty(), op_empty(),
                          1), g);
      expect_pairing(g, 0, kept, preg);
      idle(6);
    end

    // every released register named again by a later store, which pairs
    foreach (released[i]) begin
      logic [31:0] disp = 32'h600 + 32'(8 * i);
      check($sformatf("release edge of register 0x%0h", released[i]), due[i], released_at[released[i]]);
      send_group(group_of(at(op_store(RDX, disp, released[i]), 0), op_empty(), op_empty(), op_empty(), op_empty(),
                          op_empty(), 1), s);
      send_group(group_of(at(op_nop(), 0), at(op_load(RDX, disp, RCX), 1), op_empty(), op_empty(), op_empty(),
                          op_empty(), 1), g);
      expect_pairing(g, 1, 1'b1, released[i]);
    end
    idle(8);

    // the release compare of every entry on every lane, with every register bit at 0 and at 1
    begin
      int blocks = 2 * ((DEPTH + 5) / 6);
      logic [7:0] value [DEPTH];
      for (int j = 0; j < DEPTH; j++) value[j] = 8'(37 * j + 11);
      learns.delete();
      for (int d = 0; d < DEPTH; d++)
        learns.push_back(learn_distance(block_address(190 + 2 * (d / 6) + (d % 6 >= 3), 1), d % 3, d));
      send_learns(learns);
      idle(40);
      for (int b = 0; b < blocks; b++) send_fetch(3 + b, block_address(190 + b, 1));
      idle(3);
      for (int round = 0; round < 13; round++) begin
        bit inverted = round > 6;
        int rotation = (round + 5) % 6;
        for (int first = 0; first < DEPTH; first += 6) begin
          group_t g = group_of(op_empty());
          for (int j = first; j < first + 6 && j < DEPTH; j++)
            g.slot[j - first] = op_store(RSI, 32'h3000 + 32'(8 * j), inverted ? ~value[j] : value[j]);
          send_group(g, s);
        end

        // six releases an edge, the register of store j on lane (j + rotation) mod 6, and then six registers
        // that no entry holds, so that no lane keeps the last value of the sweep
        if (round > 0) begin
          for (int q = 0; q < DEPTH; q++) begin
            int j = 6 * (q / 6) + (q % 6 + 6 - rotation) % 6;
            if (j < DEPTH) schedule_release(inverted ? ~value[j] : value[j], s + 3);
          end
          for (int lane = 0; lane < 6; lane++) schedule_release(8'(8'hE0 + lane), s + 3);
        end
        idle(10);
        for (int first = 0; first < DEPTH; first += 6) begin
          group_t g = group_of(op_empty(), op_empty(), op_empty(), op_empty(), op_empty(), op_empty(),
                               3 + 2 * (first / 6), 4 + 2 * (first / 6));
          for (int d = first; d < first + 6 && d < DEPTH; d++)
            g.slot[d - first] = at(op_load(RSI, 32'h3000 + 32'(8 * (DEPTH - 1 - d)), RAX), d % 3, d % 6 >= 3);
          send_group(g, e);
          for (int d = first; d < first + 6 && d < DEPTH; d++)
            expect_pairing(e, d - first, round == 0, inverted ? ~value[DEPTH - 1 - d] : value[DEPTH - 1 - d]);
        end
        idle(4);
      end
    end

    // every store size before every load size on one key: only eight bytes pair
    send_group(group_of(at(op_store(RDI, 32'h700, 8'h50), 0), op_empty(), op_empty(), op_empty(), op_empty(),
                        op_empty(), 1), e);
    for (int store_size = 0; store_size < 4; store_size++)
      for (int load_size = 0; load_size < 4; load_size++) begin
        logic [7:0] preg = 8'(8'h51 + 4 * store_size + load_size);
        send_group(group_of(at(sized(op_store(RDI, 32'h700, preg), store_size), 0),
                            at(sized(op_load(RDI, 32'h700, RAX), load_size), 1), op_empty(), op_empty(), op_empty(),
                            op_empty(), 1), g);
        expect_cand(g, 0, store_size == 3);
        expect_cand(g, 1, 1'b0);
        expect_pairing(g, 1, load_size == 3, store_size == 3 ? preg : 8'h50);

        // the eight-byte store that a load falls back to past a narrow store
        if (store_size == 3) begin
          send_group(group_of(at(op_store(RDI, 32'h700, 8'h50), 0), op_empty(), op_empty(), op_empty(), op_empty(),
                              op_empty(), 1), e);
        end
      end

    // the same with push and pop on one stack slot
    for (int store_size = 0; store_size < 4; store_size++)
      for (int load_size = 0; load_size < 4; load_size++) begin
        logic [7:0] preg = 8'(8'h70 + 4 * store_size + load_size);
        send_group(group_of(at(op_rsp_write(), 5), at(op_push(preg, 2'(store_size)), 0),
                            at(op_pop(RCX, 2'(load_size)), 1),
                            op_empty(), op_empty(), op_empty(), 1), g);
        expect_cand(g, 1, store_size == 3);
        expect_pairing(g, 2, store_size == 3 && load_size == 3, preg);
      end

    // a narrow store at a store-site position is no candidate
    write_register(REG_CTRL, CTRL_RESET);
    for (int store_size = 0; store_size < 4; store_size++) begin
      send_group(group_of(at(sized(op_store(RBX, 32'h800, 8'h60), store_size), 6), at(op_nop(), 7), op_empty(),
                          op_empty(), op_empty(), op_empty(), 2), g);
      expect_cand(g, 0, store_size == 3);
    end
    idle(8);
    read_register(REG_GROUPS, groups_accepted);
  endtask

  // counterexamples of the protocol models
  task automatic core_reset(output int unsigned release_edge);
    rst_n = 1'b0;
    repeat (4) step();
    rst_n = 1'b1;
    release_edge = edge_count + 2;
  endtask

  task automatic wait_edge(int unsigned target);
    while (edge_count < target) step();
  endtask

  // store and predicted load on one buffer entry
  task automatic probe_entry(int id, int position, bit paired);
    int unsigned e;
    logic [31:0] disp = 32'h4000 + 32'(8 * probe_count);
    logic [7:0] preg = 8'(8'h90 + probe_count % 64);
    probe_count++;
    send_group(group_of(at(op_store(R12, disp, preg), 0), at(op_load(R12, disp, RAX), position), op_empty(),
                        op_empty(), op_empty(), op_empty(), id), e);
    expect_pairing(e, 1, paired, preg);
  endtask

  task automatic test_protocol();
    int unsigned k;
    int unsigned v;
    int unsigned e;
    int csn;
    logic [31:0] data;
    logic [1:0] resp;

    power_on();
    k = edge_count + 2;
    configure(CTRL_ALL_STORES);

    // no_rule3: a load paired with a younger store of its own group
    begin
      logic [41:0] block = block_address(200, 1);
      verdict_t learn = learn_distance(block, 0, DEPTH - 1);
      wait_edge(k + 256);
      put_verdict(0, learn);
      cycle();
      check("edge of the learn", k + 257, verdict_edge);

      // the learn reads at v + 1 and writes at v + 4, the first edge at which its write may be made
      idle(3);
      send_fetch(3, block);
      check("fetch block after the learn's write", k + 261, fb_edge);
      for (int round = 0; round < 2; round++) begin
        int placed = 0;
        wait_edge(k + 269 + 40 * round);
        while (placed < DEPTH) begin
          group_t g = group_of(op_empty());
          for (int i = 0; i < 6 && placed < DEPTH; i++) begin
            g.slot[i] = placed == 0 ? op_store(RBX, 8, 8'd40) : op_store(RDI, 32'(8 * placed), 8'(100 + placed));
            placed++;
          end
          send_group(g, e);
        end
        idle(2);
        if (round == 0) begin
          send_group(group_of(at(op_load(RBX, 8, RAX), 0), at(op_store(RBX, 8, 8'd41), 1), op_empty(), op_empty(),
                              op_empty(), op_empty(), 3), e);
          expect_pairing(e, 0, 1'b0, 8'd0);
          expect_csn(e, 0, DEPTH);
          expect_csn(e, 1, DEPTH);
        end
        else begin
          send_group(group_of(at(op_load(RBX, 8, RAX), 0), at(op_nop(), 1), op_empty(), op_empty(), op_empty(),
                              op_empty(), 3), e);
          expect_pairing(e, 0, 1'b1, 8'd40);
          expect_csn(e, 0, 2 * DEPTH + 1);
        end
      end
      idle(8);
    end

    // identity_verdict: a store-file entry outlives its data register, which is now released and named again
    core_reset(k);
    begin
      logic [41:0] block = block_address(202, 1);
      int unsigned first;
      wait_edge(k + 256);
      put_verdict(0, learn_distance(block, 1, 1));
      cycle();
      check("edge of the learn", k + 257, verdict_edge);
      idle(3);
      send_fetch(4, block);
      idle(3);
      for (int released = 1; released >= 0; released--) begin
        logic [7:0] preg = released ? 8'd17 : 8'd18;
        send_group(group_of(op_store(RBX, 8, preg)), first);
        if (released) schedule_release(preg, first + 5);
        idle(6);
        send_group(group_of(op_store(RCX, 0, preg)), e);
        send_group(group_of(at(op_nop(), 0), at(op_load(RBX, 8, RDX), 1), op_empty(), op_empty(), op_empty(),
                            op_empty(), 4), e);
        expect_pairing(e, 1, !released, preg);
        expect_csn(e, 1, released ? 2 : 4);
        if (released) begin
          idle(8);
          check("release of the data register", first + 5, released_at[preg]);
        end
      end
      idle(8);
    end

    // held_verdict: a verdict withdrawn at a flush leaves no replay and is not counted
    begin
      logic [41:0] stream = block_address(204, 1);
      logic [31:0] verdicts_before;
      logic [31:0] replays_before;
      int queued = 0;
      int unsigned flushed = 0;
      axi_read(REG_VERDICTS, verdicts_before, resp);
      axi_read(REG_REPLAYS, replays_before, resp);
      for (int i = 0; i < 60 && flushed == 0; i++) begin
        put_fetch(i % 16, stream);
        if (ls_vd_ready) begin
          put_verdict(0, confirm(stream));
          put_verdict(1, confirm(stream));
        end
        else if (i > 4) begin
          put_verdict(0, mispair(stream, 8'hC3));
          put_verdict(1, '0);
          put_flush(0);
        end
        cycle();
        if (verdict_edge == edge_count) queued += 2;
        if (flush_edge == edge_count && rn_flush == 1'b0) begin
          flushed = edge_count;
          ls_vd_valid = '0;
        end
        if (|ls_vd_valid && verdict_edge == edge_count) ls_vd_valid = '0;
      end
      fb_valid = 1'b0;
      ls_vd_valid = '0;
      if (flushed == 0) fail("ls_vd_ready never fell under the verdict stream");
      for (int i = 1; i <= 3; i++) expect_at(flushed + i, MISC, F_RP_VALID0, 32'd0);
      idle(30);
      read_register(REG_VERDICTS, verdicts_before + 32'(queued));
      read_register(REG_REPLAYS, replays_before);
    end

    // early_reuse: a mispair accepted with a flush replays once, and the next group leaves six edges on
    begin
      send_verdicts('0, mispair(block_address(206, 1), 8'hC4), v);
      expect_replay(v, 1, 8'hC4);
      idle(8);
      put_verdict(1, mispair(block_address(206, 1), 8'hC5));
      put_flush(0);
      cycle();
      v = verdict_edge;
      check("mispair taken with the flush", flush_edge, v);
      expect_replay(v, 1, 8'hC5);
      expect_no_replay(v, 0);
      expect_at(v + 2, MISC, F_RP_VALID1, 32'd0);
      for (int i = 1; i <= 5; i++) expect_no_override(v + i);
      send_group(group_of(op_push(8'hF4), op_nop()), e);
      check("group after the flush", v + 1, e);
      expect_valid(e, 6'b000011);
      idle(10);
    end

    // no_wait_limit: a confirm waits against a fetch read at every edge until the read limit, and its write waits
    // until the write limit. each displaces one fetch read, and each limit is met at 8 and at its lowered value
    for (int pass = 0; pass < 4; pass++) begin
      logic [41:0] entry = block_address(208, 1 + pass);
      bit read_low = pass[0];
      bit write_low = pass[1];
      logic [31:0] displaced_before;
      int unsigned read_edge;
      int unsigned write_edge;
      int unsigned fetch_read [16];
      int fetches;
      write_register(REG_THRESH, 32'h0000_0033);
      train(learn_distance(entry, 1, 0));
      axi_read(REG_DISPLACED, displaced_before, resp);

      // verdict edge v with the wanted limits, the read at r = v + 8 or v + 9 and the write at r + 7 or r + 8
      v = edge_count + 3;
      while (limit_lowered(v + 8) != read_low || limit_lowered(limit_read(v) + 7) != write_low) v++;
      read_edge = limit_read(v);
      write_edge = limit_write(read_edge);
      fetches = write_edge - v + 3;
      wait_edge(v - 2);
      for (int i = 0; i < fetches; i++) begin
        put_fetch(i % 16, entry);
        if (i == 1) put_verdict(0, confirm(entry));
        cycle();
        if (!inputs_idle()) fail("fetch stream refused");
        fetch_read[i % 16] = fb_edge + 1;
      end
      check("edge of the confirm", v, verdict_edge);
      check("edge of the last fetch read", write_edge + 2, fb_edge + 1);
      $display("wait limits: confirm at %0d, read at v + %0d, write at r + %0d", v, read_edge - v,
               write_edge - read_edge);
      idle(4);

      // hit unless displaced at r or at the write, and the new confidence from the edge after the write
      for (int i = 0; i < 16; i++)
        probe_entry(i, 1, fetch_read[i] != read_edge && fetch_read[i] != write_edge);
      write_register(REG_THRESH, 32'h0000_0034);
      for (int i = 0; i < 16; i++) probe_entry(i, 1, fetch_read[i] > write_edge);
      idle(8);
      read_register(REG_DISPLACED, displaced_before + 2);
    end
    write_register(REG_THRESH, THRESH_RESET);

    // two verdicts on one entry, lane 0 first, with fetch reads that pin each write. the confirm reads at v + 1,
    // its write waits out the fetch reads at v + 4 and v + 5 and is made at v + 6. the mispair waits out the read at
    // v + 7, reads at v + 8 with a wait count of 6 and writes at v + 11. confidence is 4, then 5, then 3
    begin
      logic [41:0] entry = block_address(210, 1);
      logic [31:0] displaced_before;
      int offsets [8] = '{2, 3, 4, 5, 7, 9, 10, 12};
      int confidence [8] = '{4, 4, 4, 4, 5, 5, 5, 3};
      train(learn_distance(entry, 1, 0));
      axi_read(REG_DISPLACED, displaced_before, resp);
      put_verdict(0, confirm(entry));
      put_verdict(1, mispair(entry, 8'hC6));
      cycle();
      v = verdict_edge;
      expect_replay(v, 1, 8'hC6);
      expect_no_replay(v, 0);
      for (int i = 0; i < 8; i++) begin
        wait_edge(v + offsets[i] - 2);
        send_fetch(8 + i, entry);
        check("fetch against the training", v + offsets[i] - 1, fb_edge);
      end
      idle(4);
      for (int threshold = 3; threshold <= 5; threshold++) begin
        write_register(REG_THRESH, 32'h0000_0040 | threshold);
        for (int i = 0; i < 8; i++) probe_entry(8 + i, 1, confidence[i] >= threshold);
      end
      write_register(REG_THRESH, THRESH_RESET);
      idle(8);
      read_register(REG_DISPLACED, displaced_before);
    end

    // verdict stall: ls_vd_ready low for at most 17 edges under verdicts and fetch reads on one bank. the confirms
    // find no way and make no write, so each reads at the read limit, 8 or 9 edges after its predecessor, and
    // displaces one fetch read. the queue is followed here edge by edge, and ls_vd_ready checked after every edge
    begin
      logic [41:0] stream = block_address(212, 1);
      logic [31:0] displaced_before;
      int longest = 0;
      int queued = 0;
      int expected_longest = 0;
      int low_run = 0;
      int reads_at [2] = '{0, 0};
      int displaced = 0;
      int unsigned head_since = 0;
      int unsigned last_read = 0;
      axi_read(REG_DISPLACED, displaced_before, resp);
      for (int i = 0; i < 340; i++) begin
        int unsigned x = edge_count + 1;
        bit fetch_read = i >= 1 && i <= 300;
        bit accepted;
        bit lowered = limit_lowered(x);
        int wait_count;
        if (i < 300) put_fetch(i % 16, stream);
        else fb_valid = 1'b0;
        ls_vd_valid = '0;
        accepted = i < 300 && ls_vd_ready;
        if (accepted) begin
          put_verdict(0, confirm(stream));
          put_verdict(1, confirm(stream));
        end
        cycle();
        if (verdict_stall > longest) longest = verdict_stall;

        // head read at edge x, then the verdicts of edge x
        wait_count = int'(x - 1 - head_since);
        if (queued > 0 && x > head_since && x >= last_read + 3
            && (!fetch_read || wait_count >= (lowered ? 7 : 8))) begin
          queued--;
          last_read = x;
          head_since = x;
          if (fetch_read) begin
            displaced++;
            reads_at[wait_count == 7 ? 0 : 1]++;
          end
        end
        if (accepted) begin
          if (queued == 0) head_since = x;
          queued += 2;
        end
        check("ls_vd_ready under the verdict stream", 32'(queued <= 6), 32'(ls_vd_ready));
        low_run = queued > 6 ? low_run + 1 : 0;
        if (low_run > expected_longest) expected_longest = low_run;
      end
      fb_valid = 1'b0;
      ls_vd_valid = '0;
      if (queued != 0) fail($sformatf("verdict stream left %0d operations queued", queued));
      idle(8);
      $display("longest run of ls_vd_ready low under the verdict stream: %0d edges", longest);
      $display("verdict stream: %0d reads at a wait count of 7 and %0d at 8, each displacing a fetch read",
               reads_at[0], reads_at[1]);
      if (longest < 8) fail($sformatf("verdict stream held ls_vd_ready low for only %0d edges", longest));
      check("longest run of ls_vd_ready low", expected_longest, longest);
      if (reads_at[0] == 0 || reads_at[1] == 0) fail("verdict stream did not meet both read limits");
      read_register(REG_DISPLACED, displaced_before + 32'(displaced));
    end

    // reset in traffic: nothing predicts from a row that the clear has not reached yet
    begin
      logic [41:0] entry = block_address(510, 1);
      int unsigned first_fetch = 0;
      int unsigned first_verdict = 0;
      int unsigned fetched [16];
      train(learn_distance(entry, 1, 0));
      send_fetch(12, entry);
      idle(3);
      probe_entry(12, 1, 1'b1);
      for (int i = 0; ; i++) begin
        put_fetch(i % 16, entry);
        put_verdict(0, confirm(entry));
        put_verdict(1, confirm(entry));
        if (i == 20) core_reset(k);
        else step();
        if (i > 20 && fb_edge == edge_count) begin
          if (first_fetch == 0) first_fetch = edge_count;
          fetched[i % 16] = edge_count;
        end
        if (i > 20 && verdict_edge == edge_count) begin
          first_verdict = edge_count;
          break;
        end
        if (i > 400) break;
      end
      fb_valid = 1'b0;
      ls_vd_valid = '0;
      check("first fetch block after the reset", k + 1, first_fetch);
      check("first verdict after the reset", k + 257, first_verdict);
      idle(8);
      read_register(REG_DISPLACED, 32'd0);
      for (int i = 0; i < 16; i++) probe_entry(i, 1, 1'b0);
    end
    idle(8);
  endtask

  // register writes
  task automatic write_registers(int count, int only = -1);
    int unsigned e;
    int next = 0;
    while (count > 0) begin
      group_t g;
      g = group_of(op_nop(), op_nop(), op_nop(), op_nop(), op_nop(), op_nop());
      for (int i = 0; i < 6 && count > 0; i++) begin
        g.slot[i] = op_write(only >= 0 ? 4'(only) : 4'(next));
        next = (next + 1) % 16;
        count--;
      end
      send_group(g, e);
    end
  endtask

  function automatic micro_op_t quiet_load(logic [3:0] base, logic [31:0] disp);
    micro_op_t op;
    op = op_load(base, disp, RAX);
    op.dest_valid = 1'b0;
    return op;
  endfunction

  // runs of stores and loads
  function automatic logic [41:0] run_block(int first_set, int index);
    return block_address(first_set + index / 3, 2);
  endfunction

  task automatic learn_run(int first_set, int count);
    verdict_t learns [$];
    for (int i = 0; i < count; i++) learns.push_back(learn_distance(run_block(first_set, i), i % 6, count - 1 - i));
    send_learns(learns);
  endtask

  task automatic fetch_run(int first_set, int count, int first_id);
    for (int b = 0; b < (count + 2) / 3; b++) send_fetch(first_id + b, run_block(first_set, 3 * b));
  endtask

  task automatic store_run(logic [3:0] base [], logic [31:0] disp, logic [7:0] first_preg);
    int unsigned e;
    for (int g = 0; g < base.size(); g += 6) begin
      group_t stores;
      stores = group_of(op_empty());
      for (int i = 0; i < 6 && g + i < base.size(); i++)
        stores.slot[i] = op_store(base[g + i], disp + 32'(8 * (g + i)), 8'(int'(first_preg) + g + i));
      send_group(stores, e);
    end
  endtask

  // load i names store i
  task automatic load_run(logic [3:0] base [], logic [31:0] disp, logic [7:0] first_preg, int first_id, bit paired,
                          int csn);
    int unsigned e;
    for (int g = 0; g < base.size(); g += 6) begin
      group_t loads;
      loads = group_of(op_empty(), op_empty(), op_empty(), op_empty(), op_empty(), op_empty(), first_id + g / 3,
                       first_id + g / 3 + 1);
      for (int i = 0; i < 6 && g + i < base.size(); i++)
        loads.slot[i] = at(quiet_load(base[g + i], disp + 32'(8 * (g + i))), i, i >= 3);
      send_group(loads, e);
      for (int i = 0; i < 6 && g + i < base.size(); i++) begin
        expect_pairing(e, i, paired, 8'(int'(first_preg) + g + i));
        expect_csn(e, i, csn);
      end
    end
  endtask

  // epoch wraps and epoch bits
  task automatic test_epoch_wrap();
    int unsigned e;
    logic [41:0] block [6];
    logic [3:0] same_base [];
    logic [3:0] every_base [];
    verdict_t learns [$];

    power_on();
    wait_clear();
    configure(CTRL_ALL_STORES);
    same_base = new[DEPTH];
    foreach (same_base[i]) same_base[i] = RBX;
    every_base = new[16];
    foreach (every_base[i]) every_base[i] = 4'(i);
    learn_run(200, DEPTH);
    learn_run(240, 16);
    for (int i = 1; i <= 5; i++) block[i] = block_address(100 + i, 1);
    learns.push_back(learn_distance(block[1], 1, 1));
    learns.push_back(learn_distance(block[2], 3, 0));
    learns.push_back(learn_distance(block[2], 4, 4));
    learns.push_back(learn_distance(block[3], 1, 0));
    learns.push_back(learn_distance(block[4], 0, 0));
    learns.push_back(learn_distance(block[5], 0, 4));
    learns.push_back(learn_distance(block[5], 1, 3));
    learns.push_back(learn_distance(block[5], 2, 2));
    learns.push_back(learn_distance(block[5], 4, 0));
    send_learns(learns);
    idle(20);

    // wrap with every entry held
    fetch_run(200, DEPTH, 1);
    idle(3);
    store_run(same_base, 32'h100, 8'h80);
    load_run(same_base, 32'h100, 8'h80, 1, 1'b1, DEPTH);
    write_registers(4096, int'(RBX));
    load_run(same_base, 32'h100, 8'h80, 1, 1'b0, DEPTH);

    // store at epoch 0
    send_group(group_of(op_store(RBX, 32'h70, 8'h70)), e);
    expect_csn(e, 0, DEPTH);
    write_registers(4095, int'(RBX));
    for (int i = 1; i <= 5; i++) send_fetch(i, block[i]);
    idle(3);

    // stores in flight at the wrap
    send_group(group_of(op_store(RBX, 32'h10, 8'h10)), e);
    expect_csn(e, 0, DEPTH + 1);
    send_group(group_of(at(op_store(RBX, 32'h20, 8'h20), 0), at(quiet_load(RBX, 32'h10), 1), op_empty(), op_empty(),
                        op_empty(), op_empty(), 1), e);
    expect_override(e, 1, 1'b0, 0, 1'b1, 8'h10, DEPTH + 3);
    send_group(group_of(at(op_store(RBX, 32'h30, 8'h30), 0), at(op_write(RBX), 1), at(op_store(RBX, 32'h40, 8'h40), 2),
                        at(quiet_load(RBX, 32'h40), 3), at(quiet_load(RBX, 32'h70), 4), at(op_nop(), 5), 2), e);
    expect_override(e, 3, 1'b0, 0, 1'b0, 8'h00, DEPTH + 5);
    expect_override(e, 4, 1'b0, 0, 1'b0, 8'h00, DEPTH + 5);
    expect_csn(e, 2, DEPTH + 4);

    // stores after the wrap
    send_group(group_of(at(op_store(RBX, 32'h50, 8'h50), 0), at(quiet_load(RBX, 32'h50), 1), op_empty(), op_empty(),
                        op_empty(), op_empty(), 3), e);
    expect_override(e, 1, 1'b0, 0, 1'b1, 8'h50, DEPTH + 6);
    send_group(group_of(at(quiet_load(RBX, 32'h50), 0), op_empty(), op_empty(), op_empty(), op_empty(), op_empty(), 4),
               e);
    expect_override(e, 0, 1'b0, 0, 1'b1, 8'h50, DEPTH + 6);

    // back at epoch 4095
    write_registers(4095, int'(RBX));
    send_fetch(5, block[5]);
    idle(3);
    send_group(group_of(at(quiet_load(RBX, 32'h10), 0), at(quiet_load(RBX, 32'h20), 1), at(quiet_load(RBX, 32'h30), 2),
                        at(op_store(RBX, 32'h60, 8'h66), 3), at(quiet_load(RBX, 32'h60), 4), at(op_nop(), 5), 5), e);
    for (int i = 0; i < 3; i++) expect_override(e, i, 1'b0, 0, 1'b0, 8'h00, DEPTH + 6);
    expect_override(e, 4, 1'b0, 0, 1'b1, 8'h66, DEPTH + 7);

    // the same predictions without a wrap
    send_group(group_of(at(op_store(RBX, 32'hA0, 8'hA0), 0), at(op_nop(), 1), at(op_store(RBX, 32'hA8, 8'hA8), 2),
                        at(quiet_load(RBX, 32'hA8), 3), op_empty(), op_empty(), 2), e);
    expect_pairing(e, 3, 1'b1, 8'hA8);
    send_group(group_of(op_store(RBX, 32'hB0, 8'hB0), op_store(RBX, 32'hB8, 8'hB8), op_store(RBX, 32'hC0, 8'hC0),
                        op_store(RBX, 32'hC8, 8'hC8), op_store(RBX, 32'hD0, 8'hD0)), e);
    send_group(group_of(at(quiet_load(RBX, 32'hB0), 0), at(quiet_load(RBX, 32'hB8), 1), at(quiet_load(RBX, 32'hC0), 2),
                        op_empty(), op_empty(), op_empty(), 5), e);
    for (int i = 0; i < 3; i++) expect_pairing(e, i, 1'b1, 8'(8'hB0 + 8 * i));

    // epochs differing in bit k
    write_registers(1, int'(RSP));
    fetch_run(240, 16, 8);
    idle(3);
    for (int k = 0; k < 10; k++) begin
      int csn = (DEPTH + 14 + 16 * (k + 1)) % 64;
      store_run(every_base, 32'h200, 8'(16 * k));
      load_run(every_base, 32'h200, 8'(16 * k), 8, 1'b1, csn);
      for (int r = 0; r < 16; r++) write_registers(1 << k, r);
      load_run(every_base, 32'h200, 8'(16 * k), 8, 1'b0, csn);
    end
    idle(8);
    read_register(REG_GROUPS, groups_accepted);
  endtask

  int probe_count = 0;

  // store and predicted load
  task automatic probe(logic [41:0] address, bit paired);
    int unsigned e;
    int id = 1 + probe_count % 14;
    logic [31:0] disp = 32'h4000 + 32'(8 * probe_count);
    logic [7:0] preg = 8'(8'h90 + probe_count % 64);
    probe_count++;
    send_fetch(id, address);
    idle(3);
    send_group(group_of(at(op_store(R12, disp, preg), 0), at(op_load(R12, disp, RAX), 1), op_empty(), op_empty(),
                        op_empty(), op_empty(), id), e);
    expect_pairing(e, 1, paired, preg);
  endtask

  // fetch blocks on ids 0 to n - 1 back to back, then one probe group for each
  task automatic probe_batch(logic [41:0] address [$], bit paired);
    int unsigned e;
    for (int i = 0; i < address.size(); i++) begin
      put_fetch(i, address[i]);
      cycle();
    end
    idle(3);
    for (int i = 0; i < address.size(); i++) begin
      logic [31:0] disp = 32'h4000 + 32'(8 * probe_count);
      logic [7:0] preg = 8'(8'h90 + probe_count % 64);
      probe_count++;
      send_group(group_of(at(op_store(R12, disp, preg), 0), at(op_load(R12, disp, RAX), 1), op_empty(), op_empty(),
                          op_empty(), op_empty(), i), e);
      expect_pairing(e, 1, paired, preg);
    end
  endtask

  task automatic train(verdict_t v0, verdict_t v1 = '0);
    int unsigned v;
    send_verdicts(v0, v1, v);
    idle(8);
  endtask

  function automatic verdict_t confirm(logic [41:0] address);
    return verdict(VD_CONFIRM, 8'h00, address, 1);
  endfunction

  function automatic verdict_t mispair(logic [41:0] address, logic [7:0] rob = 8'h00);
    return verdict(VD_MISPAIR, rob, address, 1);
  endfunction

  // training and bank arbitration
  task automatic test_training();
    int unsigned v;
    int unsigned e;
    int csn = 0;
    int queued = 0;
    logic [41:0] counted = block_address(110, 1);
    logic [41:0] fresh = block_address(111, 1);
    logic [41:0] ordered = block_address(130, 1);
    logic [41:0] stream = block_address(170, 1);
    logic [41:0] waiting = block_address(172, 1);
    logic [41:0] other_bank = block_address(171, 1);
    logic [41:0] site = site_address(160, 1);
    logic [41:0] site_other_tag = site_address(160, 2);
    logic [31:0] paired_before;
    logic [1:0] resp;

    // fetches during the clear
    power_on();
    for (int i = 0; i < 24; i++) send_fetch(i % 16, block_address(i, 7));
    wait_clear();
    configure(CTRL_ALL_STORES);
    read_register(REG_DISPLACED, 32'd0);

    // confidence limits
    train(learn_distance(counted, 1, 0));
    queued++;
    probe(counted, 1'b1);
    send_verdicts(mispair(counted, 8'hA1), '0, v);
    expect_replay(v, 0, 8'hA1);
    expect_no_replay(v, 1);
    idle(8);
    queued++;
    probe(counted, 1'b0);
    train(confirm(counted));
    probe(counted, 1'b0);
    train(confirm(counted));
    probe(counted, 1'b1);
    train(confirm(counted), confirm(counted));
    train(confirm(counted), confirm(counted));
    train(confirm(counted));
    queued += 7;
    probe(counted, 1'b1);
    train(mispair(counted), mispair(counted));
    probe(counted, 1'b0);
    train(mispair(counted));
    probe(counted, 1'b0);
    train(mispair(counted));
    probe(counted, 1'b0);
    train(confirm(counted), confirm(counted));
    train(confirm(counted), confirm(counted));
    queued += 8;
    probe(counted, 1'b1);

    // thresholds
    write_register(REG_THRESH, 32'h0000_0045);
    probe(counted, 1'b0);
    write_register(REG_THRESH, 32'h0000_0066);
    train(learn_distance(fresh, 1, 0));
    queued++;
    probe(fresh, 1'b1);
    probe(counted, 1'b0);
    write_register(REG_THRESH, THRESH_RESET);

    // way replacement
    for (int t = 1; t <= 4; t++) train(learn_distance(block_address(120, t), 1, 0));
    train(learn_distance(block_address(120, 5), 1, 0));
    queued += 5;
    probe(block_address(120, 1), 1'b0);
    probe(block_address(120, 2), 1'b1);
    probe(block_address(120, 5), 1'b1);
    train(confirm(block_address(120, 2)), confirm(block_address(120, 5)));
    train(learn_distance(block_address(120, 6), 1, 0));
    queued += 3;
    probe(block_address(120, 3), 1'b0);
    probe(block_address(120, 4), 1'b1);
    probe(block_address(120, 6), 1'b1);

    // relearned distance
    train(learn_distance(block_address(120, 4), 1, 5));
    probe(block_address(120, 4), 1'b0);
    train(learn_distance(block_address(120, 4), 1, 0));
    probe(block_address(120, 4), 1'b1);
    queued += 2;

    // lane order on one entry
    write_register(REG_THRESH, 32'h0000_0041);
    train(learn_distance(ordered, 1, 0));
    train(mispair(ordered), mispair(ordered));
    train(confirm(ordered));
    probe(ordered, 1'b1);
    train(mispair(ordered), confirm(ordered));
    probe(ordered, 1'b1);
    train(confirm(ordered), mispair(ordered));
    probe(ordered, 1'b0);
    queued += 8;
    write_register(REG_THRESH, THRESH_RESET);

    // two learns in one set
    train(learn_distance(block_address(140, 1), 1, 0), learn_distance(block_address(140, 2), 1, 0));
    queued += 2;
    probe(block_address(140, 1), 1'b1);
    probe(block_address(140, 2), 1'b1);

    // training off
    write_register(REG_CTRL, 32'h0000_0003);
    train(learn_distance(block_address(150, 1), 1, 0));
    send_verdicts(mispair(counted, 8'hA2), verdict(VD_IGNORED, 8'hA3, counted, 1), v);
    expect_replay(v, 0, 8'hA2);
    expect_no_replay(v, 1);
    idle(8);
    probe(block_address(150, 1), 1'b0);
    probe(counted, 1'b1);
    write_register(REG_CTRL, CTRL_ALL_STORES);
    read_register(REG_VERDICTS, 32'(queued));

    // store-site masks
    write_register(REG_CTRL, CTRL_RESET);
    train(learn_site(site, 2), learn_site(site, 5));
    csn = 0;
    begin
      group_t g;
      g = group_of(at(op_store(RDX, 0, 8'h01), 0), at(op_store(RDX, 8, 8'h02), 1), at(op_store(RDX, 16, 8'h03), 2),
                   at(op_store(RDX, 24, 8'h04), 3), at(op_store(RDX, 32, 8'h05), 4), at(op_store(RDX, 40, 8'h06), 5),
                   15);
      send_fetch(15, site);
      idle(3);
      send_group(g, e);
      wait_override(e);
      csn = int'(ov_csn[5:0]);
      check("csn after site position 2", 32'(6'(csn + 1)), 32'(ov_csn[23:18]));
      check("csn after site position 5", 32'(6'(csn + 1)), 32'(ov_csn[35:30]));
      check("csn before site position 2", csn_bits(csn), 32'(ov_csn[17:12]));
      train(learn_site(site_other_tag, 3));
      send_fetch(15, site);
      idle(3);
      send_group(g, e);
      wait_override(e);
      check("csn with the site entry replaced", 32'(ov_csn[5:0]), 32'(ov_csn[35:30]));
      send_fetch(15, site_other_tag);
      idle(3);
      send_group(g, e);
      wait_override(e);
      check("csn before the new tag's position", 32'(ov_csn[5:0]), 32'(ov_csn[17:12]));
      check("csn after the new tag's position", 32'(6'(ov_csn[5:0] + 1)), 32'(ov_csn[35:30]));
    end

    // site lookups on both banks after each kind of training operation
    begin
      logic [41:0] site_bank [2];
      group_t g;
      site_bank[0] = site_address(300, 3);
      site_bank[1] = site_address(301, 3);
      train(learn_site(site_bank[0], 1), learn_site(site_bank[1], 1));
      g = group_of(at(op_store(RDX, 0, 8'h07), 0), at(op_store(RDX, 8, 8'h08), 1), at(op_nop(), 2), op_empty(),
                   op_empty(), op_empty(), 15);
      for (int last = 0; last < 4; last++) begin
        case (last)
          0: train(confirm(counted));
          1: train(confirm(fresh));
          2: train(learn_site(site_address(312, 4), 7));
          default: train(learn_site(site_address(313, 4), 7));
        endcase
        for (int bank = 0; bank < 2; bank++) begin
          send_fetch(15, site_bank[bank]);
          idle(3);
          send_group(g, e);
          wait_override(e);
          check($sformatf("csn of the store off the site, bank %0d", bank), 32'(ov_csn[5:0]), 32'(ov_csn[11:6]));
          check($sformatf("csn after the site store, bank %0d", bank), 32'(6'(ov_csn[11:6] + 1)), 32'(ov_csn[17:12]));
        end
      end
    end
    write_register(REG_CTRL, CTRL_ALL_STORES);

    // every row address bit of every predictor macro and half
    begin
      verdict_t learns [$];
      logic [41:0] batch [$];
      int sets [$];
      sets.push_back(0);
      for (int j = 1; j < 10; j++) sets.push_back(1 << j);
      for (int bank = 0; bank < 2; bank++) begin
        foreach (sets[i])
          for (int way = 0; way < 4; way++) learns.push_back(learn_distance(block_address(sets[i] | bank, 40 + way), 1, 0));
        send_learns(learns);
        learns.delete();
        idle(40);
        foreach (sets[i]) begin
          for (int way = 0; way < 4; way++) batch.push_back(block_address(sets[i] | bank, 40 + way));
          if (batch.size() >= 12 || i == sets.size() - 1) begin
            probe_batch(batch, 1'b1);
            batch.delete();
          end
        end
      end
    end

    // every row address bit of both store-site macros
    write_register(REG_CTRL, CTRL_RESET);
    begin
      int unsigned e;
      int csn;
      int rows [$];
      verdict_t learns [$];
      rows.push_back(0);
      for (int j = 1; j < 9; j++) rows.push_back(1 << j);
      for (int bank = 0; bank < 2; bank++)
        foreach (rows[i]) learns.push_back(learn_site(site_address(rows[i] | bank, 9), 1));
      send_learns(learns);
      idle(40);
      send_group(group_of(op_nop()), e);
      wait_override(e);
      csn = int'(ov_csn[5:0]);
      for (int bank = 0; bank < 2; bank++) begin
        foreach (rows[i]) begin
          put_fetch(i, site_address(rows[i] | bank, 9));
          cycle();
        end
        idle(3);
        foreach (rows[i]) begin
          send_group(group_of(at(op_store(RDX, 0, 8'h09), 0), at(op_store(RDX, 8, 8'h0A), 1), at(op_nop(), 2),
                              op_empty(), op_empty(), op_empty(), i), e);
          expect_csn(e, 1, csn);
          expect_csn(e, 2, csn + 1);
          csn++;
        end
      end
    end
    write_register(REG_CTRL, CTRL_ALL_STORES);

    // every confidence through a mispair and a confirm, each result read at its own threshold
    for (int kind = 0; kind < 2; kind++)
      for (int confidence = 0; confidence < 8; confidence++) begin
        logic [41:0] entry = block_address(600 + 8 * kind + confidence, 3);
        int result = kind == 0 ? (confidence < 2 ? 0 : confidence - 2) : (confidence == 7 ? 7 : confidence + 1);
        write_register(REG_THRESH, {25'd0, 3'(confidence), 1'b0, 3'd0});
        train(learn_distance(entry, 1, 0));
        train(kind == 0 ? mispair(entry) : confirm(entry));
        write_register(REG_THRESH, {25'd0, 3'd4, 1'b0, 3'(result)});
        probe(entry, 1'b1);
        if (result < 7) begin
          write_register(REG_THRESH, {25'd0, 3'd4, 1'b0, 3'(result + 1)});
          probe(entry, 1'b0);
        end
      end
    write_register(REG_THRESH, THRESH_RESET);

    // wait limit against fetch reads. the confirm on the stream's bank reads at the read limit and writes at the
    // write limit, each displacing one stream read, and the confirm on the other bank follows once its table is free
    train(learn_distance(stream, 1, 0), learn_distance(waiting, 1, 0));
    train(learn_distance(other_bank, 1, 0));
    idle(8);
    begin
      int unsigned read_edge;
      int unsigned write_edge;
      int unsigned fetch_read [16];
      int paired = 0;
      axi_read(REG_PAIRED, paired_before, resp);
      for (int i = 0; i < 19; i++) begin
        put_fetch(i % 16, stream);
        if (i == 1) begin
          put_verdict(0, confirm(waiting));
          put_verdict(1, confirm(other_bank));
        end
        cycle();
        if (!inputs_idle()) fail("stream fetch refused");
        fetch_read[i % 16] = fb_edge + 1;
        if (i == 1) v = verdict_edge;
      end
      read_edge = limit_read(v);
      write_edge = limit_write(read_edge);
      idle(4);
      for (int i = 0; i < 16; i++) begin
        bit hit = fetch_read[i] != read_edge && fetch_read[i] != write_edge;
        send_group(group_of(at(op_store(R12, 32'h8000 + 32'(8 * i), 8'(i)), 0), at(op_load(R12, 32'h8000 + 32'(8 * i), RAX), 1),
                            op_empty(), op_empty(), op_empty(), op_empty(), i), e);
        expect_pairing(e, 1, hit, 8'(i));
        paired += int'(hit);
      end
      idle(8);
      check("stream reads kept", 14, paired);
      read_register(REG_PAIRED, paired_before + 14);
      read_register(REG_DISPLACED, 32'd2);

      // the confirm on the other bank read the row after the first confirm's write
      write_register(REG_THRESH, 32'h0000_0045);
      probe(waiting, 1'b1);
      probe(other_bank, 1'b1);
      write_register(REG_THRESH, THRESH_RESET);
    end

    // the same on each store-site bank: the forced read and the write each displace one fetch read
    write_register(REG_CTRL, CTRL_RESET);
    for (int bank = 0; bank < 2; bank++) begin
      logic [41:0] site_stream = site_address(330 + bank, 5);
      logic [41:0] site_learned = site_address(332 + bank, 5);
      logic [31:0] displaced_before;
      int unsigned fetch_read [16];
      int unsigned read_edge;
      int unsigned write_edge;
      train(learn_site(site_stream, 3));
      axi_read(REG_DISPLACED, displaced_before, resp);
      for (int i = 0; i < 19; i++) begin
        put_fetch(i % 16, site_stream);
        if (i == 1) put_verdict(0, learn_site(site_learned, 5));
        cycle();
        if (!inputs_idle()) fail("site stream fetch refused");
        fetch_read[i % 16] = fb_edge + 1;
        if (i == 1) v = verdict_edge;
      end
      read_edge = limit_read(v);
      write_edge = limit_write(read_edge);
      idle(4);
      for (int i = 0; i < 16; i++) begin
        send_group(group_of(at(op_store(RDX, 32'h900, 8'h0B), 3), at(op_nop(), 4), op_empty(), op_empty(),
                            op_empty(), op_empty(), i), e);
        expect_cand(e, 0, fetch_read[i] != read_edge && fetch_read[i] != write_edge);
      end
      idle(8);
      read_register(REG_DISPLACED, displaced_before + 2);
    end
  endtask

  // tight loop under sustained training: fetch blocks A, B and C, one group at every edge. A holds the stores and is
  // alone on its store-site bank, and each of the five loads of B and C reads a store of A of its own iteration
  localparam int LOOP_ITERATIONS = 400;
  localparam int LOOP_JUDGED = 200;
  localparam int LOOP_RELEASE_EDGES = 30;

  typedef struct {
    verdict_t    v;
    int unsigned due;
  } timed_verdict_t;

  timed_verdict_t loop_verdicts [$];

  function automatic void schedule_verdict(verdict_t v, int unsigned due);
    timed_verdict_t entry;
    int place = loop_verdicts.size();
    entry.v = v;
    entry.due = due;
    while (place > 0 && loop_verdicts[place - 1].due > due) place--;
    loop_verdicts.insert(place, entry);
  endfunction

  // renamed group: store data from the map, a new register for every write, the old one released later
  function automatic group_t loop_group(int block, int unsigned accepted);
    micro_op_t op [6];
    group_t g;
    foreach (op[i]) op[i] = op_empty();
    case (block)
      0: begin
        op[0] = op_push(rename_map[RCX]);
        op[1] = op_push(rename_map[RDX]);
        op[2] = op_store(RBP, 8, rename_map[RBX]);
        op[3] = op_call(rename_map[R15]);
        op[4] = op_write(R9);
      end
      1: begin
        op[0] = op_load(RSP, 8, RDI);
        op[1] = op_load(RBP, 8, R8);
        op[2] = op_ret();
        op[3] = op_write(R10);
      end
      default: begin
        op[0] = op_pop(RDX);
        op[1] = op_pop(RCX);
        op[2] = op_write(RBX);
        op[3] = op_write(RBP);
        op[4] = op_write(R15);
        op[5] = op_write(R11);
      end
    endcase
    for (int i = 0; i < 6; i++) begin
      g.slot[i] = op[i].valid ? at(op[i], i) : op[i];
      if (op[i].dest_valid) begin
        logic [7:0] previous = rename_map[op[i].dest];
        if (free_list.size() == 0) fail("loop renamer ran out of registers");
        rename_map[op[i].dest] = free_list.pop_front();
        preg_value[rename_map[op[i].dest]] = values_made++;
        release_pending[previous] = 1'b1;
        schedule_release(previous, accepted + LOOP_RELEASE_EDGES);
      end
    end
    g.fb_id = 4'(accepted % 16);
    g.fb_id_next = 4'((accepted + 1) % 16);
    return g;
  endfunction

  task automatic run_loop(logic [41:0] address [3], output int pairs [5]);
    int unsigned first = edge_count + 4;
    int groups = 3 * LOOP_ITERATIONS;
    group_t sent [int unsigned];
    logic [7:0] store_preg [4];
    logic [5:0] store_csn [4];
    logic store_cand [4];
    int store_slot [5] = '{1, 2, 3, 1, 0};
    int rob = 0;
    foreach (pairs[i]) pairs[i] = 0;

    // group j at edge first + j, and its fetch block three edges before it
    for (int unsigned x = first - 3; x < first + groups + 6; x++) begin
      int j = int'(x) - int'(first);
      rn_valid = '0;
      fb_valid = 1'b0;
      if (j >= 0 && j < groups) begin
        sent[x] = loop_group(j % 3, x);
        put_group(sent[x]);
      end
      if (j + 3 >= 0 && j + 3 < groups) put_fetch((x + 3) % 16, address[(j + 3) % 3]);

      // two verdicts an edge, held until taken
      if (!ls_vd_valid[0] && loop_verdicts.size() > 0 && loop_verdicts[0].due <= x)
        put_verdict(0, loop_verdicts.pop_front().v);
      if (ls_vd_valid[0] && !ls_vd_valid[1] && loop_verdicts.size() > 0 && loop_verdicts[0].due <= x)
        put_verdict(1, loop_verdicts.pop_front().v);

      step();
      if (edge_count != x) fail("loop out of step");
      if (|rn_valid && group_edge != x) fail($sformatf("cycle %0d loop group refused", x));
      if (fb_valid && fb_edge != x) fail($sformatf("cycle %0d loop fetch block refused", x));
      if (verdict_edge == x) ls_vd_valid = '0;

      // overrides of the group accepted five edges before, and the load-store unit's answers
      if (sent.exists(x - 5)) begin
        group_t g = sent[x - 5];
        int block = (int'(x) - 5 - int'(first)) % 3;
        int iteration = (int'(x) - 5 - int'(first)) / 3;
        if (block == 0)
          for (int i = 0; i < 4; i++) begin
            store_preg[i] = g.slot[i].data_preg;
            store_csn[i] = ov_csn[6*i +: 6];
            store_cand[i] = ov_cand[i];
          end
        else
          for (int i = 0; i < (block == 1 ? 3 : 2); i++) begin
            int load = block == 1 ? i : 3 + i;
            int slot = store_slot[load];
            verdict_t v = verdict(VD_LEARN, 8'(rob++), address[block], i);
            v.load_csn = ov_csn[6*i +: 6];
            if (ov_paired[i]) begin
              v.kind = ov_preg[8*i +: 8] == store_preg[slot] ? VD_CONFIRM : VD_MISPAIR;
              if (iteration >= LOOP_ITERATIONS - LOOP_JUDGED) pairs[load]++;
            end
            else begin
              v.store_addr = address[0];
              v.store_pos = 4'(slot);
              v.store_csn = store_csn[slot];
              v.store_cand = store_cand[slot];
            end
            schedule_verdict(v, x + 8 + random_below(33));
          end
        sent.delete(x - 5);
      end
    end

    // training takes fewer than the five verdicts of three edges, so the rest are dropped at the end
    $display("loop left %0d verdicts untaken", loop_verdicts.size() + $countones(ls_vd_valid));
    loop_verdicts.delete();
    rn_valid = '0;
    fb_valid = 1'b0;
    ls_vd_valid = '0;
  endtask

  task automatic test_train_loop();
    string names [5] = '{"B load [rsp+8]", "B load [r5+8]", "B ret", "C pop r2", "C pop r1"};
    logic [31:0] ctrl [2] = '{CTRL_RESET, CTRL_ALL_STORES};
    logic [41:0] address [3];
    int pairs [5];
    int unsigned release_edge;
    address[0] = site_address(77, 21);
    address[1] = site_address(140, 22);
    address[2] = site_address(202, 23);

    power_on();
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) core_reset(release_edge);
      configure(ctrl[phase], THRESH_RESET);
      wait_clear();
      run_loop(address, pairs);
      for (int load = 0; load < 5; load++) begin
        $display("loop with CTRL 0x%0h: %s paired in %0d of the last %0d iterations", ctrl[phase], names[load],
                 pairs[load], LOOP_JUDGED);
        if (2 * pairs[load] < LOOP_JUDGED)
          fail($sformatf("loop with CTRL 0x%0h: %s paired in %0d of the last %0d iterations", ctrl[phase],
                         names[load], pairs[load], LOOP_JUDGED));
      end
      idle(40);
    end
  endtask

  // sustained workload
  bit side_task_done = 1'b0;
  localparam int PROGRAM_BLOCKS = 24;
  localparam int RUN_GROUPS = 3000;
  localparam int WINDOW_FIRST = 500;
  localparam int WINDOW_GROUPS = 2400;
  localparam int DYNAMIC_OPS = RUN_GROUPS * 6;
  localparam int LEAD = 8;

  logic [41:0] program_address [PROGRAM_BLOCKS];
  int program_length [PROGRAM_BLOCKS];
  micro_op_t program_op [PROGRAM_BLOCKS][16];
  logic [3:0] program_source [PROGRAM_BLOCKS][16];

  // a write retires this many groups after its own, and frees the register it replaced
  localparam int RETIRE_GROUPS = 12;

  // dynamic stream
  micro_op_t dynamic_op [];
  int dynamic_instance [];
  int dynamic_link [];
  int dynamic_csn [];
  bit dynamic_paired [];
  logic [7:0] dynamic_preg [];
  bit dynamic_candidate [];
  int dynamic_value [];
  int dynamic_previous [];
  int dynamic_allocated [];
  int instance_block [$];
  int instance_first_group [$];
  int fetch_time [];
  int fetch_at_cycle [int];

  function automatic micro_op_t workload_op();
    int pick = random_below(100);
    logic [3:0] saved [4] = '{RBX, RBP, R12, 4'd13};
    logic [3:0] scratch [6] = '{RAX, RCX, RDX, 4'd8, 4'd9, 4'd10};
    logic [3:0] bases [4] = '{RBX, RSI, RDI, RBP};
    micro_op_t op;
    if (pick < 10) op = op_push(8'h00);
    else if (pick < 20) op = op_pop(saved[random_below(4)]);
    else if (pick < 23) op = op_call();
    else if (pick < 26) op = op_ret();
    else if (pick < 40) op = op_load(RSP, 32'(8 * random_below(8)), scratch[random_below(6)]);
    else if (pick < 48) op = op_store(RSP, 32'(8 * random_below(8)), 8'h00);
    else if (pick < 56) op = op_load(bases[random_below(4)], 32'(8 * random_below(6)), scratch[random_below(6)]);
    else if (pick < 62) op = op_store(bases[random_below(4)], 32'(8 * random_below(6)), 8'h00);
    else if (pick < 86) op = op_write(scratch[random_below(6)]);
    else if (pick < 88) op = op_adjust(chance(50) ? 16 * (1 + random_below(3)) : -16 * (1 + random_below(3)));
    else if (pick < 89) op = op_read_rsp(RAX);
    else if (pick < 90) begin
      op = op_load(RSI, 32'(8 * random_below(4)), RAX);
      op.indexed = 1'b1;
    end
    else begin
      op = op_nop();
      op.kind = 4'(8 + random_below(8));
    end
    return op;
  endfunction

  function automatic bit is_store(micro_op_t op);
    return op.kind == KIND_STORE || op.kind == KIND_PUSH || op.kind == KIND_CALL;
  endfunction

  function automatic bit is_load(micro_op_t op);
    return op.kind == KIND_LOAD || op.kind == KIND_POP || op.kind == KIND_RET;
  endfunction

  function automatic bit pairable(micro_op_t op);
    return op.valid && op.base_valid && !op.indexed && op.size == 2'd3 && (is_store(op) || is_load(op));
  endfunction

  function automatic int adjustment(micro_op_t op);
    if (op.dest_valid && op.dest == RSP) return 0;
    case (op.kind)
      KIND_PUSH: return -(1 << op.size);
      KIND_POP: return 1 << op.size;
      KIND_CALL: return -8;
      KIND_RET: return 8 + int'(op.imm);
      KIND_ADJUST: return int'(signed'(op.imm));
      default: return 0;
    endcase
  endfunction

  // program, stream and source stores
  function automatic void build_workload();
    int current = 0;
    int position = 0;
    int register_version [16];
    int stack_version = 0;
    logic [31:0] stack_offset = '0;
    int last_store [logic [67:0]];
    logic [7:0] map [16];
    int value [256];
    int made = 16;
    logic [7:0] free [$];
    int free_from [$];

    for (int b = 0; b < PROGRAM_BLOCKS; b++) begin
      program_address[b] = block_address((37 * b + 11) % 1024, 1 + b);
      program_length[b] = 6 + random_below(11);
      for (int p = 0; p < 16; p++) begin
        program_op[b][p] = workload_op();
        program_source[b][p] = 4'(random_below(16));
      end
    end
    for (int r = 0; r < 16; r++) begin
      map[r] = 8'(r);
      value[r] = r;
    end
    for (int p = 16; p < 256; p++) begin
      free.push_back(8'(p));
      free_from.push_back(0);
    end

    dynamic_op = new[DYNAMIC_OPS];
    dynamic_instance = new[DYNAMIC_OPS];
    dynamic_link = new[DYNAMIC_OPS];
    dynamic_csn = new[DYNAMIC_OPS];
    dynamic_paired = new[DYNAMIC_OPS];
    dynamic_preg = new[DYNAMIC_OPS];
    dynamic_candidate = new[DYNAMIC_OPS];
    dynamic_value = new[DYNAMIC_OPS];
    dynamic_previous = new[DYNAMIC_OPS];
    dynamic_allocated = new[DYNAMIC_OPS];
    instance_block.push_back(0);
    instance_first_group.push_back(0);
    foreach (register_version[r]) register_version[r] = 0;

    for (int g = 0; g < RUN_GROUPS; g++) begin
      for (int s = 0; s < 6; s++) begin
        int i = 6 * g + s;
        int block;
        int a;
        micro_op_t op;
        if (position == program_length[instance_block[current]]) begin
          instance_block.push_back((instance_block[current] + 1) % PROGRAM_BLOCKS);
          instance_first_group.push_back(g);
          current++;
          position = 0;
        end
        block = instance_block[current];
        op = program_op[block][position];
        op.pos = 4'(position);

        // renaming, with a register freed RETIRE_GROUPS groups later and reusable after that
        dynamic_previous[i] = -1;
        dynamic_allocated[i] = -1;
        dynamic_value[i] = -1;
        if (is_store(op)) begin
          op.data_preg = map[program_source[block][position]];
          dynamic_value[i] = value[op.data_preg];
        end
        if (op.dest_valid) begin
          if (free.size() == 0 || free_from[0] > g) begin
            $display("BENCH FAIL workload renamer ran out of registers at group %0d", g);
            $finish;
          end
          dynamic_previous[i] = map[op.dest];
          free.push_back(map[op.dest]);
          free_from.push_back(g + RETIRE_GROUPS + 1);
          map[op.dest] = free.pop_front();
          void'(free_from.pop_front());
          dynamic_allocated[i] = map[op.dest];
          value[map[op.dest]] = made++;
          dynamic_value[i] = value[map[op.dest]];
        end
        position++;
        dynamic_op[i] = op;
        dynamic_instance[i] = current;
        dynamic_preg[i] = op.data_preg;
        dynamic_link[i] = -1;
        a = adjustment(op);
        if (pairable(op)) begin
          logic [67:0] key;
          if (op.base == RSP)
            key = {RSP, 32'(stack_version), stack_offset + op.disp + (op.kind == KIND_PUSH || op.kind == KIND_CALL ? 32'(a) : 32'd0)};
          else
            key = {op.base, 32'(register_version[op.base]), op.disp};
          if (is_store(op)) last_store[key] = i;
          else if (last_store.exists(key)) dynamic_link[i] = last_store[key];
        end
        if (op.dest_valid && op.dest == RSP) begin
          stack_version++;
          stack_offset = '0;
        end
        else stack_offset = stack_offset + 32'(a);
        if (op.dest_valid && op.dest != RSP) register_version[op.dest]++;
      end
    end

    // fetch five cycles ahead, earlier where two blocks meet
    fetch_time = new[instance_block.size()];
    for (int j = instance_block.size() - 1; j >= 0; j--) begin
      fetch_time[j] = instance_first_group[j] - 5;
      if (j < instance_block.size() - 1 && fetch_time[j + 1] - 1 < fetch_time[j]) fetch_time[j] = fetch_time[j + 1] - 1;
      fetch_at_cycle[fetch_time[j]] = j;
    end
  endfunction

  function automatic group_t workload_group(int g);
    group_t group;
    int first = dynamic_instance[6 * g];
    for (int s = 0; s < 6; s++) begin
      group.slot[s] = dynamic_op[6 * g + s];
      group.slot[s].fb_sel = dynamic_instance[6 * g + s] != first;
    end
    group.fb_id = 4'(first % 16);
    group.fb_id_next = 4'((first + 1) % 16);
    return group;
  endfunction

  // load-store unit
  verdict_t pending_verdicts [$];
  int loads_seen = 0;
  int loads_paired = 0;
  bit count_pairs = 1'b0;

  function automatic void queue_verdict(verdict_t v);
    if (pending_verdicts.size() < 24) pending_verdicts.push_back(v);
  endfunction

  function automatic void judge_load(int i);
    int j = dynamic_link[i];
    micro_op_t op = dynamic_op[i];
    verdict_t v;
    if (count_pairs) begin
      loads_seen++;
      if (dynamic_paired[i]) loads_paired++;
    end
    v = verdict(VD_CONFIRM, 8'(i), program_address[instance_block[dynamic_instance[i]]], int'(op.pos));
    v.load_csn = 6'(dynamic_csn[i]);
    if (dynamic_paired[i]) begin
      // checked by data, as the load-store unit does
      if (preg_value[dynamic_preg[i]] < 0)
        fail($sformatf("cycle %0d load %0d paired with released register %0d", edge_count, i, dynamic_preg[i]));
      if (j < 0 || preg_value[dynamic_preg[i]] != dynamic_value[j]) v.kind = VD_MISPAIR;
      queue_verdict(v);
    end
    else if (j >= 0) begin
      v.kind = VD_LEARN;
      v.store_addr = program_address[instance_block[dynamic_instance[j]]];
      v.store_pos = dynamic_op[j].pos;
      v.store_csn = 6'(dynamic_csn[j]);
      v.store_cand = dynamic_candidate[j];
      queue_verdict(v);
    end
  endfunction

  function automatic void observe_group(int g);
    for (int s = 0; s < 6; s++) begin
      int i = 6 * g + s;
      dynamic_csn[i] = int'(ov_csn[6*s +: 6]);
      dynamic_paired[i] = ov_paired[s];
      dynamic_candidate[i] = ov_cand[s];
      if (ov_cand[s]) note_candidate(dynamic_op[i].data_preg);
      if (ov_paired[s]) dynamic_preg[i] = ov_preg[8*s +: 8];
    end
    for (int s = 0; s < 6; s++) begin
      int i = 6 * g + s;
      if (pairable(dynamic_op[i]) && is_load(dynamic_op[i])) judge_load(i);
    end
  endfunction

  task automatic switch_all_stores();
    int unsigned target;
    target = edge_count + LEAD + WINDOW_FIRST + WINDOW_GROUPS / 3;
    while (edge_count < target) step();
    write_register(REG_CTRL, CTRL_ALL_STORES);
    target = edge_count + WINDOW_GROUPS / 3;
    while (edge_count < target) step();
    write_register(REG_CTRL, CTRL_RESET);
    side_task_done = 1'b1;
  endtask

  task automatic test_workload();
    int accepted_edge [$];
    int accepted_group [$];
    longint period_ps;
    longint throughput;
    int verdict_lane_due [2] = '{0, 4};
    int spanning = 0;

    build_workload();
    power_on();
    fork
      switch_all_stores();
    join_none

    for (int c = fetch_time[0] < -LEAD ? fetch_time[0] : -LEAD; c < RUN_GROUPS + 6; c++) begin
      rn_valid = '0;
      fb_valid = 1'b0;
      if (c >= 0 && c < RUN_GROUPS) put_group(workload_group(c));
      if (fetch_at_cycle.exists(c)) put_fetch(fetch_at_cycle[c] % 16, program_address[instance_block[fetch_at_cycle[c]]]);

      // verdict rate
      for (int lane = 0; lane < 2; lane++) begin
        bit due = (c < WINDOW_FIRST - 64) ? 1'b1 : ((c + 9 - verdict_lane_due[lane]) % 9 == 0);
        if (!ls_vd_valid[lane] && due && pending_verdicts.size() > 0) put_verdict(lane, pending_verdicts.pop_front());
      end

      window_open = c >= WINDOW_FIRST && c < WINDOW_FIRST + WINDOW_GROUPS;
      count_pairs = window_open;
      step();
      if (verdict_edge == edge_count) ls_vd_valid = '0;
      if (c >= 0 && c < RUN_GROUPS) begin
        if (group_edge != edge_count) fail($sformatf("workload group %0d refused", c));
        accepted_edge.push_back(int'(edge_count));
        accepted_group.push_back(c);
        for (int i = 6 * c; i < 6 * c + 6; i++)
          if (dynamic_allocated[i] >= 0) begin
            preg_value[dynamic_allocated[i]] = dynamic_value[i];
            schedule_release(8'(dynamic_previous[i]), edge_count + RETIRE_GROUPS);
          end
      end
      if (fetch_at_cycle.exists(c) && fb_edge != edge_count) fail($sformatf("workload fetch block at %0d refused", c));
      if (accepted_edge.size() > 0 && int'(edge_count) == accepted_edge[0] + 5) begin
        void'(accepted_edge.pop_front());
        observe_group(accepted_group.pop_front());
      end
    end
    window_open = 1'b0;
    rn_valid = '0;
    fb_valid = 1'b0;
    ls_vd_valid = '0;
    while (!side_task_done) step();

    period_ps = longint'(period_ns * 1000.0);
    throughput = longint'(window_micro_ops) * 1000000 / (longint'(window_edges) * period_ps);
    $display("FIGURE throughput_muops %0d", throughput);
    $display("FIGURE paired_pct %0d", loads_seen > 0 ? 100 * loads_paired / loads_seen : 0);
    for (int g = 0; g < RUN_GROUPS; g++)
      if (dynamic_instance[6 * g + 5] != dynamic_instance[6 * g]) spanning++;
    $display("%0d of %0d groups span two fetch blocks", spanning, RUN_GROUPS);
    $display("%0d registers released, %0d of them held by one of the last %0d candidate stores", releases_taken,
             release_hits, DEPTH);
    if (window_edges != WINDOW_GROUPS) fail("measured window has the wrong length");
    idle(8);
    read_register(REG_GROUPS, RUN_GROUPS);
  endtask

  // random traffic and resets
  task automatic random_configuration();
    logic [1:0] resp;
    logic [31:0] data;
    logic [11:0] readable [9] = '{REG_CTRL, REG_THRESH, REG_INFO, REG_GROUPS, REG_PAIRED, REG_SYNCS, REG_REPLAYS,
                                  REG_VERDICTS, REG_DISPLACED};
    while (traffic_on) begin
      logic [63:0] bits = random64();
      if (bits[0]) axi_write(REG_CTRL, {28'd0, bits[11:8] | 4'b0001}, 4'hF, resp);
      else if (bits[1]) axi_write(REG_THRESH, {25'd0, bits[14:12], 1'b0, 3'(bits[18:16] % 5)}, 4'hF, resp);
      else axi_read(readable[random_below(9)], data, resp);
      repeat (random_below(40)) step();
    end
    side_task_done = 1'b1;
  endtask

  task automatic report_releases();
    $display("%0d registers released, %0d of them held by one of the last %0d candidate stores", releases_taken,
             release_hits, DEPTH);
  endtask

  task automatic test_random();
    power_on();
    make_pool(400 + 16 * (seed % 8));
    traffic_flush_percent = 1;
    start_traffic(85, 70, 20);
    fork
      random_configuration();
    join_none
    repeat (1200) step();
    rst_n = 1'b0;
    repeat (6) step();
    rst_n = 1'b1;
    repeat (800) step();
    axi_rst_n = 1'b0;
    repeat (7) step();
    axi_rst_n = 1'b1;
    repeat (900) step();
    traffic_on = 1'b0;
    while (!side_task_done) step();
    rn_valid = '0;
    fb_valid = 1'b0;
    ls_vd_valid = '0;
    rn_flush = 1'b0;
    idle(8);
    report_releases();
  endtask

  initial begin
    #0;
    case (test_name)
      "stack": test_stack();
      "pairing": test_pairing();
      "flush": test_flush();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "epoch_wrap": test_epoch_wrap();
      "training": begin
        test_training();
        test_train_loop();
      end
      "train_loop": test_train_loop();
      "workload": test_workload();
      "random": test_random();
      "release": test_release();
      "protocol": test_protocol();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    idle(8);
    if (expected_value.size() != 0) begin
      longint unsigned key;
      void'(expected_value.first(key));
      fail($sformatf("%0d own checks never reached, the first at cycle %0d for %s", expected_value.size(), key >> 6,
                     field_name(int'(key[5:3]), int'(key[2:0]))));
    end
    if (fail_count == 0) begin
      $display("test %s: %0d cycles, %0d groups, %0d own checks", test_name, edge_count, groups_accepted,
               expectations_checked);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
