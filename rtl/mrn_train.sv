module mrn_train (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         cfg_train_enable,
  input  logic [2:0]   cfg_thresh_init,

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

  input  logic [1:0]   fetch_predictor_request,
  input  logic [1:0]   fetch_site_request,

  output logic [1:0]   train_predictor_busy,
  output logic [7:0]   train_predictor_enable,
  output logic [1:0]   train_predictor_write,
  output logic [15:0]  train_predictor_address,
  output logic [127:0] train_predictor_entry,
  output logic         train_predictor_clear,
  output logic         train_predictor_capture,
  output logic [3:0]   train_predictor_way,
  output logic         train_rmw_bank,
  output logic         train_rmw_half,
  input  logic [127:0] predictor_train_data,

  output logic [1:0]   train_site_busy,
  output logic [1:0]   train_site_enable,
  output logic [1:0]   train_site_write,
  output logic [15:0]  train_site_address,
  output logic [31:0]  train_site_data,
  input  logic [63:0]  site_read_data,

  output logic [1:0]   event_replay,
  output logic [1:0]   event_verdict,
  output logic [1:0]   event_displaced
);

  localparam logic [1:0] VERDICT_CONFIRM = 2'd0;
  localparam logic [1:0] VERDICT_MISPAIR = 2'd1;
  localparam logic [1:0] VERDICT_LEARN = 2'd2;
  localparam logic [1:0] VERDICT_IGNORED = 2'd3;

  typedef struct packed {
    logic        site;
    logic [1:0]  kind;
    logic        bank;
    logic [7:0]  row;
    logic        half;
    logic [17:0] tag;
    logic [3:0]  position;
    logic [5:0]  distance;
    logic [2:0]  confidence;
  } operation_t;

  logic ready_q;
  logic clear_active_q;
  logic [7:0] clear_row_q;

  assign ls_vd_ready = ready_q & ~core_rst;

  // verdict intake
  logic [1:0] lane_queue;
  logic [1:0] lane_mispair;

  for (genvar i = 0; i < 2; i++) begin : g_accept
    assign lane_queue[i] = ready_q & ls_vd_valid[i] & (ls_vd_kind[2*i +: 2] != VERDICT_IGNORED) & cfg_train_enable;
    assign lane_mispair[i] = ready_q & ls_vd_valid[i] & (ls_vd_kind[2*i +: 2] == VERDICT_MISPAIR);
  end

  logic [1:0] lane_queued_q;
  logic [1:0] lane_mispair_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lane_queued_q <= '0;
      lane_mispair_q <= '0;
    end else begin
      lane_queued_q <= lane_queue;
      lane_mispair_q <= lane_mispair;
    end
  end

  operation_t [1:0] lane_operation;
  logic [1:0][7:0] lane_rob;

  for (genvar i = 0; i < 2; i++) begin : g_lane
    logic [1:0]  kind_q;
    logic [7:0]  rob_q;
    logic [41:0] load_address_q;
    logic [3:0]  load_position_q;
    logic [5:0]  load_csn_q;
    logic [41:0] store_address_q;
    logic [3:0]  store_position_q;
    logic [5:0]  store_csn_q;
    logic        store_candidate_q;
    logic [2:0]  confidence_q;

    always_ff @(posedge clk) begin
      kind_q <= ls_vd_kind[2*i +: 2];
      rob_q <= ls_vd_rob[8*i +: 8];
      load_address_q <= ls_vd_load_addr[42*i +: 42];
      load_position_q <= ls_vd_load_pos[4*i +: 4];
      load_csn_q <= ls_vd_load_csn[6*i +: 6];
      store_address_q <= ls_vd_store_addr[42*i +: 42];
      store_position_q <= ls_vd_store_pos[4*i +: 4];
      store_csn_q <= ls_vd_store_csn[6*i +: 6];
      store_candidate_q <= ls_vd_store_cand[i];
      confidence_q <= cfg_thresh_init;
    end

    // table and index
    logic        site;
    logic [9:0]  predictor_set;
    logic [17:0] predictor_tag;
    logic [8:0]  site_index;
    logic [14:0] site_tag;
    logic        bank;
    logic [7:0]  row;
    logic [17:0] tag;
    logic [3:0]  position;
    logic [5:0]  distance;

    assign site = (kind_q == VERDICT_LEARN) & ~store_candidate_q;

    mrn_predictor_hash u_hash (
      .address (load_address_q),
      .set     (predictor_set),
      .tag     (predictor_tag)
    );

    mrn_site_hash u_site_hash (
      .address (store_address_q),
      .index   (site_index),
      .tag     (site_tag)
    );

    assign bank = site ? site_index[0] : predictor_set[0];
    assign row = site ? site_index[8:1] : predictor_set[8:1];
    assign tag = site ? {3'b0, site_tag} : predictor_tag;
    assign position = site ? store_position_q : load_position_q;
    assign distance = load_csn_q - store_csn_q - 6'd1;
    assign lane_operation[i] = {site, kind_q, bank, row, predictor_set[9], tag, position, distance, confidence_q};
    assign lane_rob[i] = rob_q;
  end

  // replay on the same lane
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ls_rp_valid <= '0;
      ls_rp_rob <= '0;
    end else begin
      ls_rp_valid <= lane_mispair_q;
      ls_rp_rob[7:0] <= lane_mispair_q[0] ? lane_rob[0] : 8'b0;
      ls_rp_rob[15:8] <= lane_mispair_q[1] ? lane_rob[1] : 8'b0;
    end
  end

  assign event_replay = {ls_rp_valid[0] & ls_rp_valid[1], ls_rp_valid[0] ^ ls_rp_valid[1]};
  assign event_verdict = {lane_queued_q[0] & lane_queued_q[1], lane_queued_q[0] ^ lane_queued_q[1]};

  // training queue
  // the verdicts of the last edge are taken as the queue tail, so a verdict can read in the cycle after it is accepted
  operation_t queue_q [8];
  logic [3:0] count_q;
  logic [1:0] lane_count;
  operation_t first_operation;
  operation_t stream [9];

  assign lane_count = {1'b0, lane_queued_q[0]} + {1'b0, lane_queued_q[1]};
  assign first_operation = lane_queued_q[0] ? lane_operation[0] : lane_operation[1];

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      stream[j] = lane_operation[1];
      if (j == int'(count_q)) begin
        stream[j] = first_operation;
      end
      if (j < int'(count_q)) begin
        stream[j] = queue_q[3'(j)];
      end
    end
  end

  logic head_valid;
  operation_t head;

  assign head_valid = (count_q != 4'd0) | (|lane_queued_q);
  assign head = stream[0];

  // read-modify-write, read one and two edges ago
  logic data_valid_q;
  logic write_valid_q;
  operation_t data_operation_q;
  operation_t write_operation_q;

  // bank arbitration
  // one operation of each table is in flight from its read to its write. free is indexed by {site, bank} and
  // built from registers and the fetch requests alone, so only its final select waits for the head, which can
  // come straight from the verdict registers
  logic       wait_full_q;
  logic [2:0] wait_count_q;
  logic [6:0] limit_shift_q;
  logic       limit_early;
  logic       read_limit;
  logic [1:0] pending_valid_q;
  logic [1:0] table_busy;
  logic [3:0] free;
  logic       grant;

  // wait limits
  // a shift register lowers both limits by one edge at pseudo-random edges. with fixed limits, a loop whose fetch
  // blocks all read one bank meets the forced accesses at one fixed spacing and can lose one block every pass
  always_ff @(posedge clk) begin
    if (core_rst) begin
      limit_shift_q <= 7'h01;
    end else begin
      limit_shift_q <= {limit_shift_q[5:0], limit_shift_q[6] ^ limit_shift_q[5]};
    end
  end

  assign limit_early = limit_shift_q[0];
  assign read_limit = wait_full_q | (limit_early & (&wait_count_q));

  for (genvar t = 0; t < 2; t++) begin : g_table
    assign table_busy[t] = (data_valid_q & (data_operation_q.site == t[0])) | (write_valid_q & (write_operation_q.site == t[0])) | pending_valid_q[t];

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic fetch_conflict;

      assign fetch_conflict = (t == 0) ? fetch_predictor_request[b] : fetch_site_request[b];
      assign free[2*t + b] = ~table_busy[t] & (~fetch_conflict | read_limit);
    end
  end

  assign grant = head_valid & free[{head.site, head.bank}];

  always_ff @(posedge clk) begin
    if (core_rst || grant || !head_valid) begin
      wait_count_q <= '0;
      wait_full_q <= 1'b0;
    end else begin
      wait_count_q <= wait_count_q + 3'd1;
      wait_full_q <= wait_full_q | (&wait_count_q);
    end
  end

  // queue update
  logic [3:0] count_limit;
  logic [3:0] count_next;

  assign count_limit = count_q + {2'b0, lane_count};
  assign count_next = count_limit - {3'b0, grant};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  // a read shifts every entry, which moves don't-care values into the free ones and keeps grant off the enables
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (grant) begin
        queue_q[i] <= stream[i + 1];
      end else if (i >= int'(count_q) && i < int'(count_limit)) begin
        queue_q[i] <= stream[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      data_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      data_valid_q <= grant;
      write_valid_q <= data_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    data_operation_q <= head;
    write_operation_q <= data_operation_q;
  end

  // ready needs two free entries after this edge
  logic clear_next;
  logic room;

  assign clear_next = clear_active_q & (clear_row_q != 8'd255);

  always_comb begin
    case (lane_queue)
      2'b00: room = count_next <= 4'd6;
      2'b11: room = count_next <= 4'd4;
      default: room = count_next <= 4'd5;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= room & ~clear_next;
    end
  end

  // clear of every macro row after reset
  always_ff @(posedge clk) begin
    if (core_rst) begin
      clear_active_q <= 1'b1;
      clear_row_q <= '0;
    end else if (clear_active_q) begin
      clear_active_q <= clear_next;
      clear_row_q <= clear_row_q + 8'd1;
    end
  end

  // predictor update
  logic [31:0] way_entry [4];
  logic [3:0]  way_valid;
  logic [3:0]  way_match;
  logic [3:0]  way_least;
  logic [3:0]  match_select;
  logic [3:0]  free_select;
  logic [3:0]  way_select;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_entry[w] = predictor_train_data[32*w +: 32];
    assign way_valid[w] = way_entry[w][31];
    assign way_match[w] = way_entry[w][31] & (way_entry[w][30:13] == write_operation_q.tag) & (way_entry[w][12:9] == write_operation_q.position);
  end

  // lowest way of least confidence
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_least[w] = 1'b1;
      for (int v = 0; v < 4; v++) begin
        if (v < w && way_entry[v][2:0] <= way_entry[w][2:0]) begin
          way_least[w] = 1'b0;
        end
        if (v > w && way_entry[v][2:0] < way_entry[w][2:0]) begin
          way_least[w] = 1'b0;
        end
      end
    end
  end

  assign match_select = way_match & ~(way_match - 4'd1);
  assign free_select = ~way_valid & (way_valid + 4'd1);

  always_comb begin
    way_select = match_select;
    if (write_operation_q.kind == VERDICT_LEARN && way_match == 4'b0) begin
      way_select = (way_valid != 4'hf) ? free_select : way_least;
    end
  end

  // new entry per way, so the write data does not wait for the way choice
  logic [31:0] learned;
  logic [3:0]  way_raise;
  logic [3:0]  way_lower;

  assign learned = {1'b1, write_operation_q.tag, write_operation_q.position, write_operation_q.distance, write_operation_q.confidence};

  for (genvar w = 0; w < 4; w++) begin : g_entry
    logic [2:0] confidence;
    logic [2:0] raised;
    logic [2:0] lowered;

    assign confidence = way_entry[w][2:0];
    assign raised = (confidence == 3'd7) ? 3'd7 : confidence + 3'd1;
    assign lowered = (confidence < 3'd2) ? 3'd0 : confidence - 3'd2;
    assign way_raise[w] = confidence != 3'd7;
    assign way_lower[w] = confidence != 3'd0;
    assign train_predictor_entry[32*w +: 32] = (write_operation_q.kind == VERDICT_CONFIRM) ? {way_entry[w][31:3], raised} : ((write_operation_q.kind == VERDICT_MISPAIR) ? {way_entry[w][31:3], lowered} : learned);
  end

  // a confirm or mispair that cannot move a confidence leaves the row as it is, so it takes no write
  logic predictor_change;

  always_comb begin
    case (write_operation_q.kind)
      VERDICT_CONFIRM: predictor_change = |(match_select & way_raise);
      VERDICT_MISPAIR: predictor_change = |(match_select & way_lower);
      default: predictor_change = 1'b1;
    endcase
  end

  // store-site update
  logic [31:0] site_entry;
  logic        site_match;
  logic [15:0] site_bit;
  logic [15:0] site_mask;
  logic        site_change;

  assign site_entry = write_operation_q.bank ? site_read_data[63:32] : site_read_data[31:0];
  assign site_match = site_entry[31] & (site_entry[30:16] == write_operation_q.tag[14:0]);
  assign site_bit = 16'b1 << write_operation_q.position;
  assign site_mask = (site_match ? site_entry[15:0] : 16'b0) | site_bit;
  assign site_change = ~site_match | ~(|(site_entry[15:0] & site_bit));

  // pending writes, one per table
  // a write waits while a fetch block reads its bank, for at most five edges, so that the next operation of the
  // table still reads within nine edges of becoming the head and ls_vd_ready keeps its bound
  logic [1:0]  capture;
  logic [1:0]  write_limit;
  logic [1:0]  write_now;
  logic [2:0]  pending_wait_q [2];
  logic [1:0]  pending_bank_q;
  logic [7:0]  pending_row_q [2];
  logic [3:0]  pending_way_q;
  logic [31:0] pending_site_data_q;

  assign capture[0] = write_valid_q & ~write_operation_q.site & predictor_change;
  assign capture[1] = write_valid_q & write_operation_q.site & site_change;

  for (genvar t = 0; t < 2; t++) begin : g_pending
    logic fetch_conflict;

    assign fetch_conflict = (t == 0) ? fetch_predictor_request[pending_bank_q[t]] : fetch_site_request[pending_bank_q[t]];
    assign write_limit[t] = pending_valid_q[t] & ((pending_wait_q[t] == 3'd5) | (limit_early & (pending_wait_q[t] == 3'd4)));
    assign write_now[t] = pending_valid_q[t] & (~fetch_conflict | write_limit[t]);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        pending_valid_q[t] <= 1'b0;
      end else if (capture[t]) begin
        pending_valid_q[t] <= 1'b1;
      end else if (write_now[t]) begin
        pending_valid_q[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (capture[t]) begin
        pending_wait_q[t] <= '0;
        pending_bank_q[t] <= write_operation_q.bank;
        pending_row_q[t] <= write_operation_q.row;
      end else if (pending_valid_q[t]) begin
        pending_wait_q[t] <= pending_wait_q[t] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture[0]) begin
      pending_way_q <= way_select;
    end
  end

  always_ff @(posedge clk) begin
    if (capture[1]) begin
      pending_site_data_q <= {1'b1, write_operation_q.tag[14:0], site_mask};
    end
  end

  assign train_predictor_capture = capture[0];
  assign train_predictor_way = way_select;
  assign train_site_data = clear_active_q ? 32'b0 : pending_site_data_q;

  // macro controls, with the clear taking every macro
  logic [1:0] predictor_read;
  logic [1:0] predictor_write;
  logic [1:0] predictor_pending;
  logic [1:0] site_read;
  logic [1:0] site_write;
  logic [1:0] site_pending;
  logic [1:0] predictor_forced;
  logic [1:0] site_forced;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign predictor_read[b] = grant & ~head.site & (head.bank == b[0]);
    assign predictor_pending[b] = pending_valid_q[0] & (pending_bank_q[0] == b[0]);
    assign predictor_write[b] = write_now[0] & (pending_bank_q[0] == b[0]);
    assign site_read[b] = grant & head.site & (head.bank == b[0]);
    assign site_pending[b] = pending_valid_q[1] & (pending_bank_q[1] == b[0]);
    assign site_write[b] = write_now[1] & (pending_bank_q[1] == b[0]);

    // busy and the training address come from registers and the head alone, without the fetch compare, which keeps
    // the macro address select shallow. busy is set only where training takes the bank from a fetch read, and a
    // pending write that yields to a fetch read loses the address select to it.
    assign predictor_forced[b] = (head_valid & read_limit & ~head.site & (head.bank == b[0]) & ~table_busy[0]) | (write_limit[0] & (pending_bank_q[0] == b[0]));
    assign site_forced[b] = (head_valid & read_limit & head.site & (head.bank == b[0]) & ~table_busy[1]) | (write_limit[1] & (pending_bank_q[1] == b[0]));

    assign train_predictor_busy[b] = clear_active_q | predictor_forced[b];
    assign train_predictor_write[b] = clear_active_q | predictor_write[b];
    assign train_predictor_address[8*b +: 8] = clear_active_q ? clear_row_q : (predictor_pending[b] ? pending_row_q[0] : head.row);

    for (genvar w = 0; w < 4; w++) begin : g_way
      assign train_predictor_enable[2*w + b] = clear_active_q | predictor_read[b] | (predictor_write[b] & pending_way_q[w]);
    end

    assign train_site_busy[b] = clear_active_q | site_forced[b];
    assign train_site_enable[b] = clear_active_q | site_write[b] | site_read[b];
    assign train_site_write[b] = clear_active_q | site_write[b];
    assign train_site_address[8*b +: 8] = clear_active_q ? clear_row_q : (site_pending[b] ? pending_row_q[1] : head.row);
  end

  assign train_predictor_clear = clear_active_q;
  assign train_rmw_bank = write_operation_q.bank;
  assign train_rmw_half = write_operation_q.half;

  // table reads displaced by training
  logic predictor_displaced;
  logic site_displaced;

  assign predictor_displaced = ~clear_active_q & (|(fetch_predictor_request & train_predictor_busy));
  assign site_displaced = ~clear_active_q & (|(fetch_site_request & train_site_busy));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      event_displaced <= '0;
    end else begin
      event_displaced <= {predictor_displaced & site_displaced, predictor_displaced ^ site_displaced};
    end
  end

endmodule
