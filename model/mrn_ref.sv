module mrn_ref #(
  parameter int STORE_DEPTH = mrn_pkg::STORE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         axi_clk_en,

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

  output logic [5:0]   ov_valid,
  output logic [5:0]   ov_sync,
  output logic [71:0]  ov_rsp_delta,
  output logic [5:0]   ov_paired,
  output logic [47:0]  ov_preg,
  output logic [35:0]  ov_csn,
  output logic [5:0]   ov_cand,

  input  logic         fb_valid,
  input  logic [3:0]   fb_id,
  input  logic [41:0]  fb_addr,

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

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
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

  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int SLOTS = 6;
  localparam int WAYS = 4;
  localparam int QUEUE_DEPTH = 8;

  localparam logic [3:0] KIND_LOAD = 4'd1;
  localparam logic [3:0] KIND_STORE = 4'd2;
  localparam logic [3:0] KIND_PUSH = 4'd3;
  localparam logic [3:0] KIND_POP = 4'd4;
  localparam logic [3:0] KIND_CALL = 4'd5;
  localparam logic [3:0] KIND_RET = 4'd6;
  localparam logic [3:0] KIND_ADJUST = 4'd7;
  localparam logic [3:0] RSP = 4'd4;

  localparam logic [1:0] VERDICT_CONFIRM = 2'd0;
  localparam logic [1:0] VERDICT_MISPAIR = 2'd1;
  localparam logic [1:0] VERDICT_LEARN = 2'd2;
  localparam logic [1:0] VERDICT_IGNORED = 2'd3;

  localparam logic TABLE_PREDICTOR = 1'b0;
  localparam logic TABLE_SITE = 1'b1;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct packed {
    logic [5:0]   valid;
    logic [23:0]  kind;
    logic [5:0]   reads_rsp;
    logic [5:0]   dest_valid;
    logic [23:0]  dest;
    logic [5:0]   base_valid;
    logic [23:0]  base;
    logic [5:0]   indexed;
    logic [191:0] disp;
    logic [11:0]  size;
    logic [95:0]  imm;
    logic [47:0]  data_preg;
    logic [23:0]  pos;
    logic [3:0]   fb_id;
    logic [3:0]   fb_id_next;
    logic [5:0]   fb_sel;
    logic         pair_enable;
    logic         rsp_pair_disable;
    logic         all_stores;
    logic [2:0]   thresh_pair;
  } group_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic        store_cand;
    logic [41:0] load_addr;
    logic [3:0]  load_pos;
    logic [41:0] store_addr;
    logic [3:0]  store_pos;
    logic [5:0]  distance;
    logic [2:0]  init;
  } verdict_t;

  typedef struct packed {
    logic [5:0]  valid;
    logic [5:0]  sync;
    logic [71:0] rsp_delta;
    logic [5:0]  paired;
    logic [47:0] preg;
    logic [35:0] csn;
    logic [5:0]  cand;
  } override_t;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [9:0] predictor_set(input logic [41:0] address);
    return address[9:0] ^ address[19:10] ^ address[29:20];
  endfunction

  function automatic logic [17:0] predictor_tag(input logic [41:0] address);
    return address[27:10] ^ {4'b0, address[41:28]};
  endfunction

  function automatic logic [8:0] site_index(input logic [41:0] address);
    return address[8:0] ^ address[17:9];
  endfunction

  function automatic logic [14:0] site_tag(input logic [41:0] address);
    return address[23:9] ^ address[41:27];
  endfunction

  function automatic logic verdict_table(input verdict_t verdict);
    return (verdict.kind == VERDICT_LEARN && !verdict.store_cand) ? TABLE_SITE : TABLE_PREDICTOR;
  endfunction

  function automatic logic verdict_bank(input verdict_t verdict);
    logic [9:0] set;
    logic [8:0] index;
    set = predictor_set(verdict.load_addr);
    index = site_index(verdict.store_addr);
    return verdict_table(verdict) == TABLE_SITE ? index[0] : set[0];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic int stack_adjustment(input logic [3:0] kind, input logic [1:0] size, input logic [15:0] imm);
    int bytes;
    bytes = 1 << size;
    case (kind)
      KIND_PUSH:   return -bytes;
      KIND_POP:    return bytes;
      KIND_CALL:   return -8;
      KIND_RET:    return 8 + int'({16'b0, imm});
      KIND_ADJUST: return int'({{16{imm[15]}}, imm});
      default:     return 0;
    endcase
  endfunction

  function automatic int wrap_index(input int index);
    return ((index % STORE_DEPTH) + STORE_DEPTH) % STORE_DEPTH;
  endfunction

  function automatic int count_ones(input logic [5:0] bits);
    int total;
    total = 0;
    for (int i = 0; i < SLOTS; i++)
      total += int'(bits[i]);
    return total;
  endfunction

  // clock gate and reset synchronizers

  logic       axi_phase;
  logic       axi_gate;
  logic       clk_axi;
  logic [1:0] core_sync;
  logic [1:0] axi_sync;
  logic       core_run;
  logic       axi_run;

  // the phase register has no reset, so a core reset does not stop clk_axi
  always_ff @(posedge clk)
    axi_phase <= axi_clk_en;

  // a falling-edge flop stands in for the clock-gate latch
  always_ff @(negedge clk)
    axi_gate <= axi_phase;

  assign clk_axi = clk & axi_gate;

  // plain flops for assertion and release alike
  always_ff @(posedge clk)
    core_sync <= {core_sync[0], rst_n};

  always_ff @(posedge clk_axi)
    axi_sync <= {axi_sync[0], axi_rst_n};

  assign core_run = core_sync[1] || test_mode;
  assign axi_run = axi_sync[1] || test_mode;

  // control registers

  logic       ctrl_pair_enable;
  logic       ctrl_all_stores;
  logic       ctrl_rsp_pair_disable;
  logic       ctrl_train_enable;
  logic [2:0] thresh_pair;
  logic [2:0] thresh_init;

  // acceptance

  logic       group_accept;
  logic       flush_accept;
  logic       fetch_accept;
  logic [5:0] free_taken;

  assign rn_ready = core_run;
  assign group_accept = core_run && rn_valid != 6'b0 && !rn_flush;
  assign flush_accept = core_run && rn_flush;
  assign fetch_accept = core_run && fb_valid;
  assign free_taken = core_run ? rn_free_valid : 6'b0;

  function automatic logic released(input logic [5:0] taken, input logic [47:0] pregs, input logic [7:0] preg);
    for (int lane = 0; lane < SLOTS; lane++)
      if (taken[lane] && pregs[8*lane +: 8] == preg)
        return 1'b1;
    return 1'b0;
  endfunction

  // tables, one word per predictor way at {set, way}

  logic [31:0] predictor_table [0:4*1024-1];
  logic [31:0] site_table [0:511];

  // prediction buffer, per way {hit, load_pos, distance, confidence} above the mask

  logic [15:0]      buffer_valid;
  logic [16*72-1:0] buffer_entry;

  // group pipeline

  logic        flush_pending;
  logic [11:0] flush_delta;

  logic        stage1_live;
  group_t      stage1_group;

  logic        stage2_live;
  group_t      stage2_group;
  logic [5:0]  stage2_site;
  logic [5:0]  stage2_predicted;
  logic [35:0] stage2_distance;

  logic         stage3_live;
  // verilator lint_off UNUSEDSIGNAL
  group_t       stage3_group;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]   stage3_candidate;
  logic [5:0]   stage3_predicted;
  logic [35:0]  stage3_distance;
  logic [5:0]   stage3_sync;
  logic [71:0]  stage3_delta;
  logic [71:0]  stage3_epoch;
  logic [191:0] stage3_offset;
  logic [15:0]  stage3_wrapped;

  logic        stage4_live;
  override_t   stage4_override;

  logic        stage5_live;
  override_t   stage5_override;

  // prediction lookup

  logic [5:0]  lookup_site;
  logic [5:0]  lookup_predicted;
  logic [35:0] lookup_distance;

  always_comb begin
    logic [5:0]  select;
    logic [23:0] pos;
    logic [3:0]  entry;
    logic [71:0] fields;
    logic [15:0] mask;
    logic [13:0] way;

    select = stage1_group.fb_sel;
    pos = stage1_group.pos;
    lookup_site = '0;
    lookup_predicted = '0;
    lookup_distance = '0;
    for (int i = 0; i < SLOTS; i++) begin
      entry = select[i] ? stage1_group.fb_id_next : stage1_group.fb_id;
      fields = buffer_entry[72*entry +: 72];
      mask = fields[15:0];
      if (buffer_valid[entry])
        lookup_site[i] = mask[pos[4*i +: 4]];
      for (int w = WAYS - 1; w >= 0; w--) begin
        way = fields[16 + 14*w +: 14];
        if (buffer_valid[entry] && way[13] && way[12:9] == pos[4*i +: 4]
            && way[2:0] >= stage1_group.thresh_pair) begin
          lookup_predicted[i] = 1'b1;
          lookup_distance[6*i +: 6] = way[8:3];
        end
      end
    end
  end

  // stack engine and epochs

  logic [11:0]  rsp_delta;
  logic [31:0]  stack_offset;
  logic [191:0] epoch;

  logic [11:0]  rsp_delta_next;
  logic [31:0]  stack_offset_next;
  logic [191:0] epoch_next;
  logic [5:0]   stack_candidate;
  logic [5:0]   stack_sync;
  logic [71:0]  stack_delta;
  logic [71:0]  stack_epoch;
  logic [191:0] stack_key_offset;
  logic [15:0]  stack_wrapped;

  always_comb begin
    logic [5:0]   slot_valid;
    logic [23:0]  slot_kind;
    logic [5:0]   slot_reads_rsp;
    logic [5:0]   slot_dest_valid;
    logic [23:0]  slot_dest;
    logic [5:0]   slot_base_valid;
    logic [23:0]  slot_base;
    logic [5:0]   slot_indexed;
    logic [191:0] slot_disp;
    logic [11:0]  slot_size;
    logic [95:0]  slot_imm;
    int          delta;
    int          adjustment;
    logic [31:0] offset;
    logic [31:0] offset_after;
    logic [3:0]  kind;
    logic [3:0]  base;
    logic [3:0]  dest;
    logic [31:0] disp;
    logic        rsp_write;
    logic        oversized;
    logic        pairable;

    slot_valid = stage2_group.valid;
    slot_kind = stage2_group.kind;
    slot_reads_rsp = stage2_group.reads_rsp;
    slot_dest_valid = stage2_group.dest_valid;
    slot_dest = stage2_group.dest;
    slot_base_valid = stage2_group.base_valid;
    slot_base = stage2_group.base;
    slot_indexed = stage2_group.indexed;
    slot_disp = stage2_group.disp;
    slot_size = stage2_group.size;
    slot_imm = stage2_group.imm;
    delta = int'({{20{rsp_delta[11]}}, rsp_delta});
    offset = stack_offset;
    epoch_next = epoch;
    stack_candidate = '0;
    stack_sync = '0;
    stack_delta = '0;
    stack_epoch = '0;
    stack_key_offset = '0;
    stack_wrapped = '0;

    for (int i = 0; i < SLOTS; i++) begin
      kind = slot_kind[4*i +: 4];
      base = slot_base[4*i +: 4];
      dest = slot_dest[4*i +: 4];
      disp = slot_disp[32*i +: 32];
      rsp_write = slot_dest_valid[i] && dest == RSP;
      adjustment = rsp_write ? 0 : stack_adjustment(kind, slot_size[2*i +: 2], slot_imm[16*i +: 16]);
      oversized = adjustment > 256 || adjustment < -256;
      pairable = slot_base_valid[i] && !slot_indexed[i] && slot_size[2*i +: 2] == 2'd3;
      offset_after = rsp_write ? 32'b0 : offset + adjustment;

      if (slot_valid[i]) begin
        // the field carries the delta before the sync, which the sync micro-op adds to rsp
        stack_delta[12*i +: 12] = delta[11:0];
        if (slot_reads_rsp[i] || oversized || delta + adjustment > 2047 || delta + adjustment < -2048) begin
          stack_sync[i] = 1'b1;
          delta = 0;
        end

        stack_epoch[12*i +: 12] = epoch_next[12*base +: 12];
        if (!(slot_base_valid[i] && base == RSP))
          stack_key_offset[32*i +: 32] = disp;
        else if (kind == KIND_PUSH || kind == KIND_CALL)
          stack_key_offset[32*i +: 32] = offset_after + disp;
        else
          stack_key_offset[32*i +: 32] = offset + disp;

        stack_candidate[i] = pairable && (kind == KIND_STORE || kind == KIND_PUSH || kind == KIND_CALL)
                             && (stage2_site[i] || stage2_group.all_stores);

        delta = (rsp_write || oversized) ? 0 : delta + adjustment;
        offset = offset_after;
        if (slot_dest_valid[i]) begin
          epoch_next[12*dest +: 12] = epoch_next[12*dest +: 12] + 12'd1;
          if (epoch_next[12*dest +: 12] == 12'd0)
            stack_wrapped[dest] = 1'b1;
        end
      end
    end

    rsp_delta_next = delta[11:0];
    stack_offset_next = offset;
  end

  // store file

  logic [STORE_DEPTH-1:0]    store_valid;
  logic [4*STORE_DEPTH-1:0]  store_base;
  logic [12*STORE_DEPTH-1:0] store_epoch;
  logic [32*STORE_DEPTH-1:0] store_offset;
  logic [8*STORE_DEPTH-1:0]  store_preg;
  int                        store_pointer;
  logic [5:0]                sequence_number;

  logic [STORE_DEPTH-1:0]    store_valid_next;
  logic [4*STORE_DEPTH-1:0]  store_base_next;
  logic [12*STORE_DEPTH-1:0] store_epoch_next;
  logic [32*STORE_DEPTH-1:0] store_offset_next;
  logic [8*STORE_DEPTH-1:0]  store_preg_next;
  int                        store_pointer_next;
  logic [5:0]                sequence_number_next;
  logic [STORE_DEPTH-1:0]    store_kept;
  override_t                 pair_override;

  // releases taken at the previous edge
  logic [5:0]  free_valid_q;
  logic [47:0] free_preg_q;

  always_comb
    for (int e = 0; e < STORE_DEPTH; e++)
      store_kept[e] = store_valid[e] && !released(free_valid_q, free_preg_q, store_preg[8*e +: 8]);

  always_comb begin
    logic [5:0]  slot_valid;
    logic [23:0] slot_kind;
    logic [5:0]  slot_base_valid;
    logic [23:0] slot_base;
    logic [5:0]  slot_indexed;
    logic [11:0] slot_size;
    logic [47:0] slot_data_preg;
    int          total;
    int          earlier;
    int          later;
    int          distance;
    int          entry;
    logic [3:0]  kind;
    logic [3:0]  base;
    logic [35:0] csn;
    logic [5:0]  paired;
    logic [47:0] preg;

    slot_valid = stage3_group.valid;
    slot_kind = stage3_group.kind;
    slot_base_valid = stage3_group.base_valid;
    slot_base = stage3_group.base;
    slot_indexed = stage3_group.indexed;
    slot_size = stage3_group.size;
    slot_data_preg = stage3_group.data_preg;
    store_valid_next = store_kept;
    store_base_next = store_base;
    store_epoch_next = store_epoch;
    store_offset_next = store_offset;
    store_preg_next = store_preg;
    csn = '0;
    paired = '0;
    preg = '0;

    // invalidate on epoch wrap
    for (int e = 0; e < STORE_DEPTH; e++)
      if (stage3_wrapped[store_base[4*e +: 4]])
        store_valid_next[e] = 1'b0;

    // write candidate stores
    total = 0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_valid[i])
        csn[6*i +: 6] = sequence_number + 6'(total);
      entry = wrap_index(store_pointer + total);
      base = slot_base[4*i +: 4];
      if (stage3_candidate[i]) begin
        store_valid_next[entry] = !stage3_wrapped[base];
        store_base_next[4*entry +: 4] = base;
        store_epoch_next[12*entry +: 12] = stage3_epoch[12*i +: 12];
        store_offset_next[32*entry +: 32] = stage3_offset[32*i +: 32];
        store_preg_next[8*entry +: 8] = slot_data_preg[8*i +: 8];
        total++;
      end
    end

    // read for loads
    earlier = 0;
    for (int i = 0; i < SLOTS; i++) begin
      kind = slot_kind[4*i +: 4];
      base = slot_base[4*i +: 4];
      distance = int'(stage3_distance[6*i +: 6]);
      later = total - earlier - int'(stage3_candidate[i]);
      entry = wrap_index(store_pointer + earlier - 1 - distance);
      if (slot_valid[i] && slot_base_valid[i] && !slot_indexed[i] && slot_size[2*i +: 2] == 2'd3
          && (kind == KIND_LOAD || kind == KIND_POP || kind == KIND_RET)
          && stage3_group.pair_enable && stage3_predicted[i]
          && !(stage3_group.rsp_pair_disable && base == RSP)
          && distance + later < STORE_DEPTH
          && store_valid_next[entry]
          && store_base_next[4*entry +: 4] == base
          && store_epoch_next[12*entry +: 12] == stage3_epoch[12*i +: 12]
          && store_offset_next[32*entry +: 32] == stage3_offset[32*i +: 32]
          && !released(free_taken, rn_free_preg, store_preg_next[8*entry +: 8])) begin
        paired[i] = 1'b1;
        preg[8*i +: 8] = store_preg_next[8*entry +: 8];
      end
      earlier += int'(stage3_candidate[i]);
    end

    pair_override = {slot_valid, stage3_sync, stage3_delta, paired, preg, csn, stage3_candidate};
    store_pointer_next = wrap_index(store_pointer + total);
    sequence_number_next = sequence_number + 6'(total);
  end

  // group pipeline registers

  // a pair whose register is released before its override leaves is dropped
  function automatic override_t drop_released(input override_t override, input logic [5:0] taken,
                                              input logic [47:0] pregs);
    override_t kept;
    kept = override;
    for (int i = 0; i < SLOTS; i++)
      if (override.paired[i] && released(taken, pregs, override.preg[8*i +: 8])) begin
        kept.paired[i] = 1'b0;
        kept.preg[8*i +: 8] = '0;
      end
    return kept;
  endfunction

  override_t override_next;

  assign override_next = (stage5_live && !flush_pending) ? drop_released(stage5_override, free_taken, rn_free_preg)
                                                         : '0;

  always_ff @(posedge clk) begin
    if (!core_run) begin
      flush_pending <= 1'b0;
      flush_delta <= '0;
      stage1_live <= 1'b0;
      stage1_group <= '0;
      stage2_live <= 1'b0;
      stage2_group <= '0;
      stage2_site <= '0;
      stage2_predicted <= '0;
      stage2_distance <= '0;
      stage3_live <= 1'b0;
      stage3_group <= '0;
      stage3_candidate <= '0;
      stage3_predicted <= '0;
      stage3_distance <= '0;
      stage3_sync <= '0;
      stage3_delta <= '0;
      stage3_epoch <= '0;
      stage3_offset <= '0;
      stage3_wrapped <= '0;
      stage4_live <= 1'b0;
      stage4_override <= '0;
      stage5_live <= 1'b0;
      stage5_override <= '0;
      rsp_delta <= '0;
      stack_offset <= '0;
      epoch <= '0;
      store_valid <= '0;
      store_base <= '0;
      store_epoch <= '0;
      store_offset <= '0;
      store_preg <= '0;
      store_pointer <= 0;
      sequence_number <= '0;
      free_valid_q <= '0;
      free_preg_q <= '0;
      {ov_valid, ov_sync, ov_rsp_delta, ov_paired, ov_preg, ov_csn, ov_cand} <= '0;
    end else begin
      // a flush accepted at the previous edge kills the groups in stages 2 to 5
      flush_pending <= flush_accept;
      flush_delta <= rn_flush_delta;

      // accept
      stage1_live <= group_accept;
      if (group_accept)
        stage1_group <= {rn_valid, rn_kind, rn_reads_rsp, rn_dest_valid, rn_dest, rn_base_valid, rn_base,
                         rn_indexed, rn_disp, rn_size, rn_imm, rn_data_preg, rn_pos, rn_fb_id, rn_fb_id_next,
                         rn_fb_sel, ctrl_pair_enable, ctrl_rsp_pair_disable, ctrl_all_stores, thresh_pair};
      else
        stage1_group <= '0;

      // read prediction buffer
      stage2_live <= stage1_live;
      stage2_group <= stage1_group;
      stage2_site <= lookup_site;
      stage2_predicted <= lookup_predicted;
      stage2_distance <= lookup_distance;

      // stack delta, offset and epochs
      stage3_live <= stage2_live && !flush_pending;
      stage3_group <= stage2_group;
      stage3_candidate <= stack_candidate;
      stage3_predicted <= stage2_predicted;
      stage3_distance <= stage2_distance;
      stage3_sync <= stack_sync;
      stage3_delta <= stack_delta;
      stage3_epoch <= stack_epoch;
      stage3_offset <= stack_key_offset;
      stage3_wrapped <= stack_wrapped;
      if (flush_pending)
        rsp_delta <= flush_delta;
      else if (stage2_live)
        rsp_delta <= rsp_delta_next;
      if (stage2_live && !flush_pending) begin
        stack_offset <= stack_offset_next;
        epoch <= epoch_next;
      end

      // store file write and load read
      stage4_live <= stage3_live && !flush_pending;
      stage4_override <= pair_override;
      free_valid_q <= free_taken;
      free_preg_q <= rn_free_preg;
      if (flush_pending) begin
        store_valid <= '0;
      end else if (!stage3_live) begin
        store_valid <= store_kept;
      end else begin
        store_valid <= store_valid_next;
        store_base <= store_base_next;
        store_epoch <= store_epoch_next;
        store_offset <= store_offset_next;
        store_preg <= store_preg_next;
        store_pointer <= store_pointer_next;
        sequence_number <= sequence_number_next;
      end

      // delay and send
      stage5_live <= stage4_live && !flush_pending;
      stage5_override <= drop_released(stage4_override, free_taken, rn_free_preg);
      {ov_valid, ov_sync, ov_rsp_delta, ov_paired, ov_preg, ov_csn, ov_cand} <= override_next;
    end
  end

  // training queue and bank arbitration

  verdict_t    queue [0:QUEUE_DEPTH-1];
  logic [2:0]  queue_head;
  logic [3:0]  queue_count;
  logic [3:0]  head_wait;
  logic        clear_done;
  logic [7:0]  clear_row;

  logic        fetch1_live;
  logic [3:0]  fetch1_id;
  logic [41:0] fetch1_addr;

  logic         train_read_live;
  verdict_t     train_read_verdict;
  logic [127:0] train_read_ways;
  logic [31:0]  train_read_site;

  // operation in flight on each table, from its read to its write
  logic [1:0]  flight_live;
  logic [1:0]  flight_write;
  logic [1:0]  flight_bank;
  logic [3:0]  flight_age [2];
  logic [11:0] flight_word [2];
  logic [8:0]  flight_index [2];
  logic [31:0] flight_entry [2];
  logic [1:0]  flight_meets_fetch;
  logic [1:0]  write_now;

  verdict_t    head_verdict;
  logic        head_table;
  logic        head_bank;
  logic        head_busy;
  logic        head_meets_fetch;
  logic        head_read;
  logic        clearing;
  logic [9:0]  fetch_set;
  logic [8:0]  fetch_index;
  logic        train_displaces_predictor;
  logic        train_displaces_site;

  assign head_verdict = queue[queue_head];
  assign head_table = verdict_table(head_verdict);
  assign head_bank = verdict_bank(head_verdict);
  assign fetch_set = predictor_set(fetch1_addr);
  assign fetch_index = site_index(fetch1_addr);
  assign clearing = core_run && !clear_done;

  // wait limits, a wait count of 8 and edge r + 8, each one lower at the edges that the shift register picks
  logic [6:0] limit_shift;
  logic       limit_early;
  logic       read_limit;
  logic [1:0] write_limit;

  always_ff @(posedge clk)
    if (!core_run)
      limit_shift <= 7'd1;
    else
      limit_shift <= {limit_shift[5:0], limit_shift[6] ^ limit_shift[5]};

  assign limit_early = limit_shift[0];
  assign read_limit = head_wait >= 4'd8 || (limit_early && head_wait >= 4'd7);

  always_comb
    for (int t = 0; t < 2; t++)
      write_limit[t] = flight_age[t] >= 4'd7 || (limit_early && flight_age[t] >= 4'd6);

  assign head_busy = flight_live[head_table];
  assign head_meets_fetch = fetch1_live && head_bank == (head_table == TABLE_SITE ? fetch_index[0] : fetch_set[0]);
  assign head_read = core_run && queue_count != 4'd0 && !head_busy && (!head_meets_fetch || read_limit);

  // a write waits for an edge without a fetch read of its bank, up to its limit
  assign flight_meets_fetch[TABLE_PREDICTOR] = fetch1_live && flight_bank[TABLE_PREDICTOR] == fetch_set[0];
  assign flight_meets_fetch[TABLE_SITE] = fetch1_live && flight_bank[TABLE_SITE] == fetch_index[0];

  always_comb
    for (int t = 0; t < 2; t++)
      write_now[t] = core_run && flight_live[t] && flight_write[t] && flight_age[t] >= 4'd2
                     && (!flight_meets_fetch[t] || write_limit[t]);

  assign train_displaces_predictor = fetch1_live
      && ((head_read && head_table == TABLE_PREDICTOR && head_bank == fetch_set[0])
          || (write_now[TABLE_PREDICTOR] && flight_meets_fetch[TABLE_PREDICTOR]));
  assign train_displaces_site = fetch1_live
      && ((head_read && head_table == TABLE_SITE && head_bank == fetch_index[0])
          || (write_now[TABLE_SITE] && flight_meets_fetch[TABLE_SITE]));

  // training displaces a fetch read only at a wait limit, judged once a reset has set the state
  bit reset_seen = 1'b0;
  logic [1:0] read_at_limit;
  logic [1:0] write_at_limit;

  always_comb
    for (int t = 0; t < 2; t++) begin
      read_at_limit[t] = head_read && head_table == 1'(t)
                         && (head_wait >= 4'd8 || (limit_early && head_wait == 4'd7));
      write_at_limit[t] = write_now[t] && (flight_age[t] == 4'd7 || (limit_early && flight_age[t] == 4'd6));
    end

  always @(posedge clk) begin
    if (!core_run)
      reset_seen <= 1'b1;
    if (reset_seen && train_displaces_predictor && !read_at_limit[TABLE_PREDICTOR]
        && !write_at_limit[TABLE_PREDICTOR])
      $error("model: predictor fetch read displaced before a wait limit");
    if (reset_seen && train_displaces_site && !read_at_limit[TABLE_SITE] && !write_at_limit[TABLE_SITE])
      $error("model: store-site fetch read displaced before a wait limit");
    if (reset_seen && head_read && flight_live[head_table])
      $error("model: two operations of one table in flight");
  end

  assign ls_vd_ready = core_run && clear_done && queue_count <= 4'(QUEUE_DEPTH - 2);

  // read-modify-write of one entry

  logic        update_change;
  logic [1:0]  update_way;
  logic [31:0] update_entry;

  always_comb begin
    verdict_t    verdict;
    logic [17:0] tag;
    logic [14:0] short_tag;
    logic        found;
    logic        free;
    logic [1:0]  match;
    logic [1:0]  invalid;
    logic [1:0]  weakest;
    logic [2:0]  weakest_confidence;

    verdict = train_read_verdict;
    tag = predictor_tag(verdict.load_addr);
    short_tag = site_tag(verdict.store_addr);
    found = 1'b0;
    free = 1'b0;
    match = 2'd0;
    invalid = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (train_read_ways[32*w + 31] && train_read_ways[32*w + 13 +: 18] == tag
          && train_read_ways[32*w + 9 +: 4] == verdict.load_pos) begin
        found = 1'b1;
        match = 2'(w);
      end
      if (!train_read_ways[32*w + 31]) begin
        free = 1'b1;
        invalid = 2'(w);
      end
    end
    weakest = 2'd0;
    weakest_confidence = train_read_ways[2:0];
    for (int w = 1; w < WAYS; w++)
      if (train_read_ways[32*w +: 3] < weakest_confidence) begin
        weakest = 2'(w);
        weakest_confidence = train_read_ways[32*w +: 3];
      end

    update_change = 1'b1;
    update_way = match;
    update_entry = train_read_ways[32*match +: 32];
    if (verdict_table(verdict) == TABLE_SITE) begin
      if (train_read_site[31] && train_read_site[30:16] == short_tag) begin
        update_change = !train_read_site[verdict.store_pos];
        update_entry = train_read_site | (32'd1 << verdict.store_pos);
      end else
        update_entry = {1'b1, short_tag, 16'd1 << verdict.store_pos};
    end else if (verdict.kind == VERDICT_CONFIRM) begin
      update_change = found && update_entry[2:0] != 3'd7;
      if (update_entry[2:0] != 3'd7)
        update_entry[2:0] = update_entry[2:0] + 3'd1;
    end else if (verdict.kind == VERDICT_MISPAIR) begin
      update_change = found && update_entry[2:0] != 3'd0;
      update_entry[2:0] = update_entry[2:0] >= 3'd2 ? update_entry[2:0] - 3'd2 : 3'd0;
    end else begin
      update_way = found ? match : free ? invalid : weakest;
      update_entry = {1'b1, tag, verdict.load_pos, verdict.distance, verdict.init};
    end
  end

  // verdict intake

  verdict_t   lane0_verdict;
  verdict_t   lane1_verdict;
  logic [1:0] verdict_queued;
  logic [1:0] verdict_replay;

  assign lane0_verdict = {ls_vd_kind[1:0], ls_vd_store_cand[0], ls_vd_load_addr[41:0], ls_vd_load_pos[3:0],
                          ls_vd_store_addr[41:0], ls_vd_store_pos[3:0],
                          6'(ls_vd_load_csn[5:0] - ls_vd_store_csn[5:0] - 6'd1), thresh_init};
  assign lane1_verdict = {ls_vd_kind[3:2], ls_vd_store_cand[1], ls_vd_load_addr[83:42], ls_vd_load_pos[7:4],
                          ls_vd_store_addr[83:42], ls_vd_store_pos[7:4],
                          6'(ls_vd_load_csn[11:6] - ls_vd_store_csn[11:6] - 6'd1), thresh_init};

  always_comb
    for (int lane = 0; lane < 2; lane++) begin
      verdict_queued[lane] = ls_vd_ready && ls_vd_valid[lane] && ls_vd_kind[2*lane +: 2] != VERDICT_IGNORED
                             && ctrl_train_enable;
      verdict_replay[lane] = ls_vd_ready && ls_vd_valid[lane] && ls_vd_kind[2*lane +: 2] == VERDICT_MISPAIR;
    end

  // queue, tables, clear and replay

  logic [1:0]  replay_pending;
  logic [15:0] replay_rob;

  always_ff @(posedge clk) begin
    if (!core_run) begin
      queue_head <= '0;
      queue_count <= '0;
      head_wait <= '0;
      clear_done <= 1'b0;
      clear_row <= '0;
      train_read_live <= 1'b0;
      train_read_verdict <= '0;
      train_read_ways <= '0;
      train_read_site <= '0;
      flight_live <= '0;
      flight_write <= '0;
      flight_bank <= '0;
      for (int t = 0; t < 2; t++) begin
        flight_age[t] <= '0;
        flight_word[t] <= '0;
        flight_index[t] <= '0;
        flight_entry[t] <= '0;
      end
      replay_pending <= '0;
      replay_rob <= '0;
      ls_rp_valid <= '0;
      ls_rp_rob <= '0;
    end else begin : train
      logic [2:0]  head;
      logic [3:0]  count;
      logic [2:0]  tail;
      logic [9:0]  set;
      logic [8:0]  index;

      // clear after reset
      if (!clear_done) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int half = 0; half < 2; half++)
            for (int w = 0; w < WAYS; w++)
              predictor_table[4*(512*half + 2*int'(clear_row) + bank) + w] <= 32'b0;
          site_table[2*int'(clear_row) + bank] <= 32'b0;
        end
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'd255)
          clear_done <= 1'b1;
      end

      // write, or the end of an operation that leaves its row as it is at r + 2
      for (int t = 0; t < 2; t++)
        if (flight_live[t]) begin
          flight_age[t] <= flight_age[t] + 4'd1;
          if (write_now[t] || (flight_age[t] == 4'd1 && !flight_write[t]))
            flight_live[t] <= 1'b0;
        end
      if (write_now[TABLE_SITE])
        site_table[flight_index[TABLE_SITE]] <= flight_entry[TABLE_SITE];
      if (write_now[TABLE_PREDICTOR])
        predictor_table[flight_word[TABLE_PREDICTOR]] <= flight_entry[TABLE_PREDICTOR];

      // modified row, one edge after the read
      if (train_read_live) begin
        flight_write[verdict_table(train_read_verdict)] <= update_change;
        flight_word[verdict_table(train_read_verdict)] <= {predictor_set(train_read_verdict.load_addr), update_way};
        flight_index[verdict_table(train_read_verdict)] <= site_index(train_read_verdict.store_addr);
        flight_entry[verdict_table(train_read_verdict)] <= update_entry;
      end

      // read
      set = predictor_set(head_verdict.load_addr);
      index = site_index(head_verdict.store_addr);
      train_read_live <= head_read;
      train_read_verdict <= head_verdict;
      if (head_read) begin
        flight_live[head_table] <= 1'b1;
        flight_write[head_table] <= 1'b0;
        flight_bank[head_table] <= head_bank;
        flight_age[head_table] <= '0;
      end
      for (int w = 0; w < WAYS; w++)
        train_read_ways[32*w +: 32] <= predictor_table[4*int'(set) + w];
      train_read_site <= site_table[index];

      // queue
      head = queue_head + 3'(head_read);
      count = queue_count - 4'(head_read);
      if (head_read || count == 4'd0)
        head_wait <= 4'd0;
      else if (head_wait != 4'd8)
        head_wait <= head_wait + 4'd1;
      tail = head + count[2:0];
      if (verdict_queued[0]) begin
        queue[tail] <= lane0_verdict;
        tail = tail + 3'd1;
        count = count + 4'd1;
      end
      if (verdict_queued[1]) begin
        queue[tail] <= lane1_verdict;
        count = count + 4'd1;
      end
      queue_head <= head;
      queue_count <= count;

      // replay
      replay_pending <= verdict_replay;
      replay_rob <= ls_vd_rob & {{8{verdict_replay[1]}}, {8{verdict_replay[0]}}};
      ls_rp_valid <= replay_pending;
      ls_rp_rob <= replay_rob;
    end
  end

  // fetch pipeline

  logic         fetch2_live;
  logic [3:0]   fetch2_id;
  logic [41:0]  fetch2_addr;
  logic [127:0] fetch2_ways;
  logic [31:0]  fetch2_site;
  logic         fetch2_predictor_displaced;
  logic         fetch2_site_displaced;

  logic         fetch3_live;
  logic [3:0]   fetch3_id;
  logic [71:0]  fetch3_entry;

  logic [71:0]  compare_entry;

  always_comb begin
    logic [17:0] tag;
    logic [14:0] short_tag;
    logic [31:0] way;

    tag = predictor_tag(fetch2_addr);
    short_tag = site_tag(fetch2_addr);
    compare_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      way = fetch2_ways[32*w +: 32];
      compare_entry[16 + 14*w +: 14] = {!fetch2_predictor_displaced && way[31] && way[30:13] == tag, way[12:0]};
    end
    if (!fetch2_site_displaced && fetch2_site[31] && fetch2_site[30:16] == short_tag)
      compare_entry[15:0] = fetch2_site[15:0];
  end

  always_ff @(posedge clk) begin
    if (!core_run) begin
      fetch1_live <= 1'b0;
      fetch1_id <= '0;
      fetch1_addr <= '0;
      fetch2_live <= 1'b0;
      fetch2_id <= '0;
      fetch2_addr <= '0;
      fetch2_ways <= '0;
      fetch2_site <= '0;
      fetch2_predictor_displaced <= 1'b0;
      fetch2_site_displaced <= 1'b0;
      fetch3_live <= 1'b0;
      fetch3_id <= '0;
      fetch3_entry <= '0;
      buffer_valid <= '0;
      buffer_entry <= '0;
    end else begin
      // accept
      fetch1_live <= fetch_accept;
      fetch1_id <= fetch_accept ? fb_id : 4'b0;
      fetch1_addr <= fetch_accept ? fb_addr : 42'b0;

      // table read
      fetch2_live <= fetch1_live;
      fetch2_id <= fetch1_id;
      fetch2_addr <= fetch1_addr;
      for (int w = 0; w < WAYS; w++)
        fetch2_ways[32*w +: 32] <= predictor_table[4*int'(fetch_set) + w];
      fetch2_site <= site_table[fetch_index];
      fetch2_predictor_displaced <= clearing || train_displaces_predictor;
      fetch2_site_displaced <= clearing || train_displaces_site;

      // tag compare
      fetch3_live <= fetch2_live && !flush_pending;
      fetch3_id <= fetch2_id;
      fetch3_entry <= compare_entry;

      // buffer write
      if (flush_pending) begin
        buffer_valid <= '0;
      end else if (fetch3_live) begin
        buffer_valid[fetch3_id] <= 1'b1;
        buffer_entry[72*fetch3_id +: 72] <= fetch3_entry;
      end
    end
  end

  // counters

  logic [31:0] count_groups;
  logic [31:0] count_paired;
  logic [31:0] count_syncs;
  logic [31:0] count_replays;
  logic [31:0] count_verdicts;
  logic [31:0] count_displaced;

  always_ff @(posedge clk) begin
    if (!core_run) begin
      count_groups <= '0;
      count_paired <= '0;
      count_syncs <= '0;
      count_replays <= '0;
      count_verdicts <= '0;
      count_displaced <= '0;
    end else begin
      count_groups <= count_groups + 32'(group_accept);
      count_paired <= count_paired + 32'(count_ones(override_next.paired));
      count_syncs <= count_syncs + 32'(count_ones(override_next.sync));
      count_replays <= count_replays + 32'(replay_pending[0]) + 32'(replay_pending[1]);
      count_verdicts <= count_verdicts + 32'(verdict_queued[0]) + 32'(verdict_queued[1]);
      count_displaced <= count_displaced + 32'(train_displaces_predictor) + 32'(train_displaces_site);
    end
  end

  // axi4-lite slave

  logic        write_address_held;
  logic [11:0] write_address;
  logic        write_data_held;
  logic [6:0]  write_data;
  logic        write_strobe;
  logic        read_address_held;
  logic [11:0] read_address;

  logic        bvalid_held;
  logic        rvalid_held;

  // responses fall with axi_rst_n itself, between edges and in test mode too, as the protocol asks
  assign axi_bvalid = axi_rst_n && axi_run && bvalid_held;
  assign axi_rvalid = axi_rst_n && axi_run && rvalid_held;

  always_comb
    if (!axi_rst_n && (axi_bvalid || axi_rvalid))
      $error("model: axi response valid while axi_rst_n is low");

  assign axi_awready = axi_run && !write_address_held && !bvalid_held;
  assign axi_wready = axi_run && !write_data_held && !bvalid_held;
  assign axi_arready = axi_run && !read_address_held && !rvalid_held;

  function automatic logic address_mapped(input logic [11:0] address);
    return address[1:0] == 2'b00 && (address <= 12'h008 || (address >= 12'h010 && address <= 12'h024));
  endfunction

  always_ff @(posedge clk_axi) begin
    if (!axi_run) begin
      ctrl_pair_enable <= 1'b1;
      ctrl_all_stores <= 1'b0;
      ctrl_rsp_pair_disable <= 1'b0;
      ctrl_train_enable <= 1'b1;
      thresh_pair <= 3'd4;
      thresh_init <= 3'd4;
      write_address_held <= 1'b0;
      write_address <= '0;
      write_data_held <= 1'b0;
      write_data <= '0;
      write_strobe <= 1'b0;
      read_address_held <= 1'b0;
      read_address <= '0;
      bvalid_held <= 1'b0;
      axi_bresp <= RESP_OKAY;
      rvalid_held <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else begin
      // write
      if (bvalid_held && axi_bready) begin
        bvalid_held <= 1'b0;
        axi_bresp <= RESP_OKAY;
      end
      if (write_address_held && write_data_held) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
        bvalid_held <= 1'b1;
        axi_bresp <= address_mapped(write_address) ? RESP_OKAY : RESP_SLVERR;
        if (write_strobe && write_address == 12'h000) begin
          ctrl_pair_enable <= write_data[0];
          ctrl_all_stores <= write_data[1];
          ctrl_rsp_pair_disable <= write_data[2];
          ctrl_train_enable <= write_data[3];
        end
        if (write_strobe && write_address == 12'h004) begin
          thresh_pair <= write_data[2:0];
          thresh_init <= write_data[6:4];
        end
      end
      if (axi_awvalid && axi_awready) begin
        write_address_held <= 1'b1;
        write_address <= axi_awaddr;
      end
      if (axi_wvalid && axi_wready) begin
        write_data_held <= 1'b1;
        write_data <= axi_wdata[6:0];
        write_strobe <= axi_wstrb[0];
      end

      // read
      if (rvalid_held && axi_rready) begin
        rvalid_held <= 1'b0;
        axi_rdata <= '0;
        axi_rresp <= RESP_OKAY;
      end
      if (read_address_held) begin
        read_address_held <= 1'b0;
        rvalid_held <= 1'b1;
        axi_rdata <= '0;
        axi_rresp <= RESP_OKAY;
        if (!address_mapped(read_address) || (read_address >= 12'h010 && !core_run))
          axi_rresp <= RESP_SLVERR;
        else
          case (read_address)
            12'h000: axi_rdata <= {28'b0, ctrl_train_enable, ctrl_rsp_pair_disable, ctrl_all_stores, ctrl_pair_enable};
            12'h004: axi_rdata <= {25'b0, thresh_init, 1'b0, thresh_pair};
            12'h008: axi_rdata <= {16'h4D52, 8'(STORE_DEPTH), 8'h01};
            12'h010: axi_rdata <= count_groups;
            12'h014: axi_rdata <= count_paired;
            12'h018: axi_rdata <= count_syncs;
            12'h01C: axi_rdata <= count_replays;
            12'h020: axi_rdata <= count_verdicts;
            default: axi_rdata <= count_displaced;
          endcase
      end
      if (axi_arvalid && axi_arready) begin
        read_address_held <= 1'b1;
        read_address <= axi_araddr;
      end
    end
  end

  assign scan_out = 16'b0;

endmodule
