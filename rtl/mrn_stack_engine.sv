module mrn_stack_engine
  import mrn_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    flush_q,
  input  logic [11:0]             flush_delta_q,

  // stage 2
  input  logic                    s2_group,
  input  logic [5:0]              s2_static_sync,
  input  logic [5:0]              s2_overflow_candidate,
  input  logic [6:0]              s2_delta_carried,
  input  logic [RANGES-1:0][11:0] s2_delta_sum,
  input  logic [RANGES-1:0]       s2_delta_select,
  input  logic [6:0]              s2_offset_carried,
  input  logic [6:0][31:0]        s2_offset_sum,
  input  logic [6:0][31:0]        s2_offset_carry,

  // stage 3
  output logic [5:0]              s3_sync,
  output logic [5:0][11:0]        s3_delta,
  output logic [5:0][31:0]        s3_offset
);

  logic [11:0] delta;
  logic [31:0] stack_offset;

  // delta at each point with nothing restarted
  logic [6:1][11:0] carried_delta;

  always_comb begin
    for (int p = 1; p <= SLOTS; p++) begin
      carried_delta[p] = delta + s2_delta_sum[range_index(0, p)];
    end
  end

  // overflow, first slot only
  logic [5:0] overflow;
  logic [5:0] first_overflow;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      overflow[i] = s2_overflow_candidate[i] && delta[11] == 1'(s2_delta_sum[range_index(0, i + 1)] >> 11) && 1'(carried_delta[i + 1] >> 11) != delta[11];
    end

    for (int i = 0; i < SLOTS; i++) begin
      first_overflow[i] = overflow[i];
      for (int k = 0; k < i; k++) begin
        first_overflow[i] = first_overflow[i] && !overflow[k];
      end
    end
  end

  // delta at each point of the group
  logic [6:0][11:0] point_delta;
  logic [11:0]      restarted_delta;
  logic             overflow_before;
  logic             picked;

  always_comb begin
    restarted_delta = '0;
    overflow_before = 1'b0;
    picked = 1'b0;
    point_delta[0] = delta;
    for (int p = 1; p <= SLOTS; p++) begin
      restarted_delta = '0;
      overflow_before = 1'b0;
      for (int i = 0; i < p; i++) begin
        picked = s2_delta_carried[p] ? first_overflow[i] : s2_delta_select[range_index(i, p)];
        restarted_delta = restarted_delta | (picked ? s2_delta_sum[range_index(i, p)] : 12'd0);
        overflow_before = overflow_before || first_overflow[i];
      end
      point_delta[p] = s2_delta_carried[p] && !overflow_before ? carried_delta[p] : restarted_delta;
    end
  end

  // stack offset at each target
  // a key adds its upper half both ways and picks one after the register, so its carry chain is split over stages 2 and 3
  logic [31:0]      carried_offset;
  logic [6:0][31:0] offset_sum;
  logic [6:0][31:0] offset_carry;
  logic [31:0]      offset_next;
  logic [31:0]      key_sum;
  logic [31:0]      key_carry;
  logic [5:0][16:0] key_low;
  logic [5:0][15:0] key_high;
  logic [5:0][15:0] key_high_up;

  always_comb begin
    carried_offset = '0;
    for (int t = 0; t <= SLOTS; t++) begin
      carried_offset = s2_offset_carried[t] ? stack_offset : 32'd0;
      offset_sum[t] = compress_sum(carried_offset, s2_offset_sum[t], s2_offset_carry[t]);
      offset_carry[t] = compress_carry(carried_offset, s2_offset_sum[t], s2_offset_carry[t]);
    end

    offset_next = offset_sum[SLOTS] + offset_carry[SLOTS];

    key_sum = '0;
    key_carry = '0;
    for (int t = 0; t < SLOTS; t++) begin
      key_sum = offset_sum[t];
      key_carry = offset_carry[t];
      key_low[t] = {1'b0, key_sum[15:0]} + {1'b0, key_carry[15:0]};
      key_high[t] = key_sum[31:16] + key_carry[31:16];
      key_high_up[t] = key_sum[31:16] + key_carry[31:16] + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      delta <= '0;
      stack_offset <= '0;
    end else if (flush_q) begin
      delta <= flush_delta_q;
    end else if (s2_group) begin
      delta <= point_delta[6];
      stack_offset <= offset_next;
    end
  end

  logic [5:0][16:0] s3_key_low;
  logic [5:0][15:0] s3_key_high;
  logic [5:0][15:0] s3_key_high_up;

  always_ff @(posedge clk) begin
    if (s2_group) begin
      for (int i = 0; i < SLOTS; i++) begin
        s3_sync[i] <= s2_static_sync[i] || first_overflow[i];
        s3_delta[i] <= point_delta[i];
      end
      s3_key_low <= key_low;
      s3_key_high <= key_high;
      s3_key_high_up <= key_high_up;
    end
  end

  logic [16:0] low_half;

  always_comb begin
    low_half = '0;
    for (int i = 0; i < SLOTS; i++) begin
      low_half = s3_key_low[i];
      s3_offset[i] = {low_half[16] ? s3_key_high_up[i] : s3_key_high[i], low_half[15:0]};
    end
  end

endmodule
