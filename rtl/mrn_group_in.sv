module mrn_group_in
  import mrn_pkg::SLOTS, mrn_pkg::REGISTERS, mrn_pkg::RANGES, mrn_pkg::range_index;
  import mrn_pkg::compress_sum, mrn_pkg::compress_carry;
  import mrn_pkg::KIND_LOAD, mrn_pkg::KIND_STORE, mrn_pkg::KIND_PUSH, mrn_pkg::KIND_POP;
  import mrn_pkg::KIND_CALL, mrn_pkg::KIND_RET, mrn_pkg::KIND_RSP_ADJUST, mrn_pkg::REGISTER_RSP;
#(
  parameter int STORE_DEPTH = mrn_pkg::STORE_DEPTH
) (
  input  logic                      clk,
  input  logic                      core_rst,
  input  logic                      rn_ready,

  // rename group
  input  logic [5:0]                rn_valid,
  input  logic [23:0]               rn_kind,
  input  logic [5:0]                rn_reads_rsp,
  input  logic [5:0]                rn_dest_valid,
  input  logic [23:0]               rn_dest,
  input  logic [5:0]                rn_base_valid,
  input  logic [23:0]               rn_base,
  input  logic [5:0]                rn_indexed,
  input  logic [191:0]              rn_disp,
  input  logic [11:0]               rn_size,
  input  logic [95:0]               rn_imm,
  input  logic [47:0]               rn_data_preg,
  input  logic [23:0]               rn_pos,
  input  logic [3:0]                rn_fb_id,
  input  logic [3:0]                rn_fb_id_next,
  input  logic [5:0]                rn_fb_sel,
  input  logic                      rn_flush,
  input  logic [11:0]               rn_flush_delta,

  // configuration
  input  logic                      cfg_pair_enable,
  input  logic                      cfg_all_stores,
  input  logic                      cfg_rsp_pair_disable,
  input  logic [2:0]                cfg_thresh_pair,

  output logic                      flush_q,
  output logic [11:0]               flush_delta_q,
  output logic                      event_group,

  // prediction buffer
  output logic [3:0]                pb_read_id_a,
  output logic [3:0]                pb_read_id_b,
  input  logic [72:0]               pb_entry_a,
  input  logic [72:0]               pb_entry_b,

  // stage 2
  output logic                      s2_group,
  output logic [5:0]                s2_static_sync,
  output logic [5:0]                s2_overflow_candidate,
  output logic [6:0]                s2_delta_carried,
  output logic [RANGES-1:0][11:0]   s2_delta_sum,
  output logic [RANGES-1:0]         s2_delta_select,
  output logic [6:0]                s2_offset_carried,
  output logic [6:0][31:0]          s2_offset_sum,
  output logic [6:0][31:0]          s2_offset_carry,
  output logic [15:0][2:0]          s2_write_count,
  output logic [5:0][3:0]           s2_base,
  output logic [5:0][2:0]           s2_base_writes,

  // stage 3
  output logic                      s3_group,
  output logic [5:0]                s3_valid,
  output logic [5:0][3:0]           s3_base,
  output logic [5:0][7:0]           s3_data_preg,
  output logic [5:0][5:0]           s3_store_rank,
  output logic [5:0]                s3_candidate,
  output logic [5:0]                s3_load,
  output logic [5:0][2:0]           s3_earlier_candidates,
  output logic [2:0]                s3_candidate_total,
  output logic [5:0][5:0]           s3_read_step
);

  logic accept;

  assign accept = |rn_valid && rn_ready && !rn_flush;

  // input registers
  logic             in_group;
  logic [5:0]       in_valid;
  logic [5:0][3:0]  in_kind;
  logic [5:0]       in_reads_rsp;
  logic [5:0]       in_dest_valid;
  logic [5:0][3:0]  in_dest;
  logic [5:0]       in_base_valid;
  logic [5:0][3:0]  in_base;
  logic [5:0]       in_indexed;
  logic [5:0][31:0] in_disp;
  logic [5:0][1:0]  in_size;
  logic [5:0][15:0] in_imm;
  logic [5:0][7:0]  in_data_preg;
  logic [5:0][3:0]  in_pos;
  logic [3:0]       in_fb_id;
  logic [3:0]       in_fb_id_next;
  logic [5:0]       in_fb_sel;
  logic             pair_enable_q;
  logic             rsp_pair_disable_q;
  logic             all_stores_q;
  logic [2:0]       thresh_pair_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_group <= 1'b0;
      in_valid <= '0;
      flush_q <= 1'b0;
    end else begin
      in_group <= accept;
      in_valid <= accept ? rn_valid : 6'b0;
      flush_q <= rn_flush && rn_ready;
    end
  end

  // loaded every cycle so that each port sees one flop and no enable logic
  always_ff @(posedge clk) begin
    in_kind <= rn_kind;
    in_reads_rsp <= rn_reads_rsp;
    in_dest_valid <= rn_dest_valid;
    in_dest <= rn_dest;
    in_base_valid <= rn_base_valid;
    in_base <= rn_base;
    in_indexed <= rn_indexed;
    in_disp <= rn_disp;
    in_size <= rn_size;
    in_imm <= rn_imm;
    in_data_preg <= rn_data_preg;
    in_pos <= rn_pos;
    in_fb_id <= rn_fb_id;
    in_fb_id_next <= rn_fb_id_next;
    in_fb_sel <= rn_fb_sel;
    flush_delta_q <= rn_flush_delta;
  end

  // sampled with the group at its accept edge
  always_ff @(posedge clk) begin
    pair_enable_q <= cfg_pair_enable;
    rsp_pair_disable_q <= cfg_rsp_pair_disable;
    all_stores_q <= cfg_all_stores;
    thresh_pair_q <= cfg_thresh_pair;
  end

  assign event_group = in_group;
  assign pb_read_id_a = in_fb_id;
  assign pb_read_id_b = in_fb_id_next;

  // slot decode and stack adjustments
  // the offset sums add the constant 8 of ret themselves, which keeps a 16-bit adder out of the decode
  logic [5:0]       dest_write;
  logic [5:0]       rsp_write;
  logic [5:0]       rsp_base;
  logic [5:0]       push_or_call;
  logic [5:0]       adjusts;
  logic [5:0][17:0] adjust;
  logic [5:0]       ret_eight;
  logic [5:0][11:0] small_adjust;
  logic [5:0]       large_adjust;
  logic [5:0]       static_sync;
  logic [5:0]       restart_after;
  logic [5:0]       cut;
  logic [15:0]      immediate;

  always_comb begin
    immediate = '0;
    for (int i = 0; i < SLOTS; i++) begin
      immediate = in_imm[i];
      dest_write[i] = in_valid[i] && in_dest_valid[i];
      rsp_write[i] = dest_write[i] && in_dest[i] == REGISTER_RSP;
      rsp_base[i] = in_base_valid[i] && in_base[i] == REGISTER_RSP;
      push_or_call[i] = in_kind[i] == KIND_PUSH || in_kind[i] == KIND_CALL;
      adjusts[i] = in_valid[i] && !rsp_write[i];

      case (in_kind[i])
        KIND_PUSH: adjust[i] = -(18'd1 << in_size[i]);
        KIND_POP: adjust[i] = 18'd1 << in_size[i];
        KIND_CALL: adjust[i] = -18'd8;
        KIND_RET: adjust[i] = {2'b00, immediate};
        KIND_RSP_ADJUST: adjust[i] = {{2{immediate[15]}}, immediate};
        default: adjust[i] = '0;
      endcase
      if (!adjusts[i]) begin
        adjust[i] = '0;
      end
      ret_eight[i] = adjusts[i] && in_kind[i] == KIND_RET;

      // the delta needs 12 bits, and a ret that the delta absorbs has an immediate of at most 248
      small_adjust[i] = ret_eight[i] ? {3'b000, {1'b0, immediate[7:0]} + 9'd8} : 12'(adjust[i]);

      // |a| > 256, with a = imm + 8 for ret
      large_adjust[i] = adjusts[i] && ((in_kind[i] == KIND_RET && immediate > 16'd248) || (in_kind[i] == KIND_RSP_ADJUST && (signed'(immediate) > 16'sd256 || signed'(immediate) < -16'sd256)));
      static_sync[i] = in_valid[i] && (in_reads_rsp[i] || large_adjust[i]);
      restart_after[i] = rsp_write[i] || large_adjust[i];
      cut[i] = static_sync[i] || restart_after[i];
    end
  end

  // delta sums over every slot range, and the static restart of each point
  logic [6:0]              delta_carried;
  logic [5:0]              overflow_candidate;
  logic [RANGES-1:0][11:0] delta_sum;
  logic [RANGES-1:0]       delta_select;
  logic [11:0]             range_sum;
  logic                    cut_inside;

  always_comb begin
    for (int p = 0; p <= SLOTS; p++) begin
      delta_carried[p] = 1'b1;
      for (int k = 0; k < p; k++) begin
        delta_carried[p] = delta_carried[p] && !cut[k];
      end
    end

    // a non-stack RSP write keeps the delta in range, so it is never a candidate
    for (int i = 0; i < SLOTS; i++) begin
      overflow_candidate[i] = adjusts[i] && delta_carried[i] && !static_sync[i];
    end

    range_sum = '0;
    cut_inside = 1'b0;
    for (int last = 1; last <= SLOTS; last++) begin
      for (int first = 0; first < last; first++) begin
        range_sum = '0;
        for (int j = first; j < last; j++) begin
          range_sum = range_sum + small_adjust[j];
        end
        delta_sum[range_index(first, last)] = range_sum;

        cut_inside = 1'b0;
        for (int k = first + 1; k < last; k++) begin
          cut_inside = cut_inside || cut[k];
        end
        if (cut[first]) begin
          delta_select[range_index(first, last)] = !cut_inside && !restart_after[first];
        end else if (first > 0) begin
          delta_select[range_index(first, last)] = !cut_inside && restart_after[first - 1];
        end else begin
          delta_select[range_index(first, last)] = 1'b0;
        end
      end
    end
  end

  // stack offset terms, in carry-save form
  // target t < 6 is the key of slot t, target 6 is the end of the group
  logic [6:0]       offset_carried;
  logic [6:0][31:0] offset_sum;
  logic [6:0][31:0] offset_carry;
  logic [6:0][31:0] term;
  logic [31:0]      eights;
  logic [17:0]      term_value;
  logic [31:0]      sum_a;
  logic [31:0]      carry_a;
  logic [31:0]      sum_b;
  logic [31:0]      carry_b;
  logic [31:0]      sum_c;
  logic [31:0]      carry_c;
  logic [31:0]      sum_d;
  logic [31:0]      carry_d;
  logic [31:0]      sum_e;
  logic [31:0]      carry_e;
  logic             written_between;
  logic             written_before;
  logic             included;
  logic             self_reset;

  always_comb begin
    term = '0;
    eights = '0;
    term_value = '0;
    sum_a = '0;
    carry_a = '0;
    sum_b = '0;
    carry_b = '0;
    sum_c = '0;
    carry_c = '0;
    sum_d = '0;
    carry_d = '0;
    sum_e = '0;
    carry_e = '0;
    written_between = 1'b0;
    written_before = 1'b0;
    included = 1'b0;
    self_reset = 1'b0;
    for (int t = 0; t <= SLOTS; t++) begin
      // push and call take the offset after their own adjustment
      if (t < SLOTS) begin
        self_reset = push_or_call[t] && rsp_write[t];
      end else begin
        self_reset = 1'b0;
      end

      eights = '0;
      for (int j = 0; j < SLOTS; j++) begin
        written_between = 1'b0;
        for (int k = j + 1; k < t; k++) begin
          written_between = written_between || rsp_write[k];
        end
        if (t == SLOTS) begin
          included = !written_between;
        end else if (j < t) begin
          included = rsp_base[t] && !written_between && !self_reset;
        end else if (j == t) begin
          included = rsp_base[t] && push_or_call[t];
        end else begin
          included = 1'b0;
        end
        term_value = adjust[j];
        term[j] = included ? {{14{term_value[17]}}, term_value} : 32'd0;
        eights = eights + {28'd0, included && ret_eight[j], 3'd0};
      end
      term[6] = t < SLOTS ? in_disp[t] : 32'd0;

      written_before = 1'b0;
      for (int k = 0; k < t; k++) begin
        written_before = written_before || rsp_write[k];
      end
      if (t < SLOTS) begin
        offset_carried[t] = rsp_base[t] && !written_before && !self_reset;
      end else begin
        offset_carried[t] = !written_before;
      end

      sum_a = compress_sum(term[0], term[1], term[2]);
      carry_a = compress_carry(term[0], term[1], term[2]);
      sum_b = compress_sum(term[3], term[4], term[5]);
      carry_b = compress_carry(term[3], term[4], term[5]);
      sum_c = compress_sum(sum_a, carry_a, sum_b);
      carry_c = compress_carry(sum_a, carry_a, sum_b);
      sum_d = compress_sum(carry_b, term[6], eights);
      carry_d = compress_carry(carry_b, term[6], eights);
      sum_e = compress_sum(sum_c, carry_c, sum_d);
      carry_e = compress_carry(sum_c, carry_c, sum_d);
      offset_sum[t] = compress_sum(sum_e, carry_e, carry_d);
      offset_carry[t] = compress_carry(sum_e, carry_e, carry_d);
    end
  end

  // register write counts and earlier writes to each base
  logic [15:0][2:0] write_count;
  logic [5:0][2:0]  base_writes;

  always_comb begin
    for (int r = 0; r < REGISTERS; r++) begin
      write_count[r] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        write_count[r] = write_count[r] + 3'(dest_write[i] && in_dest[i] == 4'(r));
      end
    end

    for (int i = 0; i < SLOTS; i++) begin
      base_writes[i] = '0;
      for (int j = 0; j < i; j++) begin
        base_writes[i] = base_writes[i] + 3'(dest_write[j] && in_dest[j] == in_base[i]);
      end
    end
  end

  // prediction select and candidate stores
  logic [72:0]      entry;
  logic [15:0]      site_mask;
  logic [13:0]      way;
  logic [5:0]       site_bit;
  logic [5:0]       predicted;
  logic [5:0][5:0]  distance;
  logic [5:0]       pairable;
  logic [5:0]       store_kind;
  logic [5:0]       load_kind;
  logic [5:0]       candidate;
  logic [5:0]       load_predicted;
  logic [5:0][2:0]  earlier_candidates;
  logic [5:0][2:0]  later_candidates;
  logic [2:0]       candidate_total;

  always_comb begin
    entry = '0;
    site_mask = '0;
    way = '0;
    for (int i = 0; i < SLOTS; i++) begin
      entry = in_fb_sel[i] ? pb_entry_b : pb_entry_a;
      site_mask = entry[71:56];
      site_bit[i] = entry[72] && site_mask[in_pos[i]];

      predicted[i] = 1'b0;
      distance[i] = '0;
      for (int w = 3; w >= 0; w--) begin
        way = entry[14 * w +: 14];
        if (entry[72] && way[13] && way[12:9] == in_pos[i] && way[2:0] >= thresh_pair_q) begin
          predicted[i] = 1'b1;
          distance[i] = way[8:3];
        end
      end

      // an override replaces the whole register, so only 8-byte accesses pair
      pairable[i] = in_base_valid[i] && !in_indexed[i] && in_size[i] == 2'd3;
      store_kind[i] = in_kind[i] == KIND_STORE || in_kind[i] == KIND_PUSH || in_kind[i] == KIND_CALL;
      load_kind[i] = in_kind[i] == KIND_LOAD || in_kind[i] == KIND_POP || in_kind[i] == KIND_RET;
      candidate[i] = in_valid[i] && store_kind[i] && pairable[i] && (site_bit[i] || all_stores_q);
      load_predicted[i] = in_valid[i] && load_kind[i] && pairable[i] && pair_enable_q && predicted[i] && !(rsp_pair_disable_q && rsp_base[i]);
    end

    for (int i = 0; i < SLOTS; i++) begin
      earlier_candidates[i] = '0;
      for (int j = 0; j < i; j++) begin
        earlier_candidates[i] = earlier_candidates[i] + 3'(candidate[j]);
      end
      later_candidates[i] = '0;
      for (int j = i + 1; j < SLOTS; j++) begin
        later_candidates[i] = later_candidates[i] + 3'(candidate[j]);
      end
    end

    candidate_total = '0;
    for (int i = 0; i < SLOTS; i++) begin
      candidate_total = candidate_total + 3'(candidate[i]);
    end
  end

  // stage 2 registers
  logic [5:0]      s2_valid;
  logic [5:0][7:0] s2_data_preg;
  logic [5:0]      s2_candidate;
  logic [5:0]      s2_load_predicted;
  logic [5:0][2:0] s2_earlier_candidates;
  logic [5:0][2:0] s2_later_candidates;
  logic [2:0]      s2_candidate_total;
  logic [5:0][5:0] s2_distance;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s2_group <= 1'b0;
      s2_valid <= '0;
    end else begin
      s2_group <= in_group;
      s2_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_group) begin
      s2_static_sync <= static_sync;
      s2_overflow_candidate <= overflow_candidate;
      s2_delta_carried <= delta_carried;
      s2_delta_sum <= delta_sum;
      s2_delta_select <= delta_select;
      s2_offset_carried <= offset_carried;
      s2_offset_sum <= offset_sum;
      s2_offset_carry <= offset_carry;
      s2_write_count <= write_count;
      s2_base <= in_base;
      s2_base_writes <= base_writes;
      s2_data_preg <= in_data_preg;
      s2_candidate <= candidate;
      s2_load_predicted <= load_predicted;
      s2_earlier_candidates <= earlier_candidates;
      s2_later_candidates <= later_candidates;
      s2_candidate_total <= candidate_total;
      s2_distance <= distance;
    end
  end

  // later stores of the group overwrite the oldest entries
  logic [5:0]      load;
  logic [5:0][5:0] read_step;
  logic [6:0]      step;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      load[i] = s2_load_predicted[i] && {1'b0, s2_distance[i]} + 7'(s2_later_candidates[i]) < 7'(STORE_DEPTH);
    end

    // read step k - 1 - d modulo the depth, where d is below the depth for every load left
    step = '0;
    for (int i = 0; i < SLOTS; i++) begin
      step = 7'(s2_earlier_candidates[i]) - 7'd1 - 7'(s2_distance[i]);
      if (step[6]) begin
        step = step + 7'(STORE_DEPTH);
      end
      read_step[i] = step[5:0];
    end
  end

  // one-hot rank of each candidate store among the group's writes
  logic [5:0][5:0] store_rank;
  logic [5:0]      rank;

  always_comb begin
    rank = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int k = 0; k < SLOTS; k++) begin
        rank[k] = s2_candidate[i] && s2_earlier_candidates[i] == 3'(k);
      end
      store_rank[i] = rank;
    end
  end

  // stage 3 registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      s3_group <= 1'b0;
      s3_valid <= '0;
      s3_store_rank <= '0;
    end else begin
      s3_group <= s2_group && !flush_q;
      s3_valid <= flush_q ? 6'b0 : s2_valid;
      s3_store_rank <= s2_group && !flush_q ? store_rank : '0;
    end
  end

  // candidate marks for the overrides
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      s3_candidate[i] = |s3_store_rank[i];
    end
  end

  always_ff @(posedge clk) begin
    if (s2_group) begin
      s3_base <= s2_base;
      s3_data_preg <= s2_data_preg;
      s3_load <= load;
      s3_earlier_candidates <= s2_earlier_candidates;
      s3_candidate_total <= s2_candidate_total;
      s3_read_step <= read_step;
    end
  end

endmodule
