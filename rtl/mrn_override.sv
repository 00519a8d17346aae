module mrn_override
  import mrn_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst,
  input  logic             flush_q,

  // stage 3
  input  logic [5:0]       s3_valid,
  input  logic [5:0]       s3_candidate,
  input  logic [5:0]       s3_sync,
  input  logic [5:0][11:0] s3_delta,
  input  logic [5:0][5:0]  s3_csn,

  // stage 5
  input  logic [5:0]       s5_paired,
  input  logic [5:0][7:0]  s5_preg,

  // overrides
  output logic [5:0]       ov_valid,
  output logic [5:0]       ov_sync,
  output logic [71:0]      ov_rsp_delta,
  output logic [5:0]       ov_paired,
  output logic [47:0]      ov_preg,
  output logic [35:0]      ov_csn,
  output logic [5:0]       ov_cand,

  // counter events
  output logic [2:0]       event_paired,
  output logic [2:0]       event_sync
);

  logic [5:0]       s4_valid;
  logic [5:0]       s4_candidate;
  logic [5:0]       s4_sync;
  logic [5:0][11:0] s4_delta;
  logic [5:0][5:0]  s4_csn;
  logic [5:0]       s5_valid;
  logic [5:0]       s5_candidate;
  logic [5:0]       s5_sync;
  logic [5:0][11:0] s5_delta;
  logic [5:0][5:0]  s5_csn;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s4_valid <= '0;
      s5_valid <= '0;
    end else begin
      s4_valid <= flush_q ? 6'b0 : s3_valid;
      s5_valid <= flush_q ? 6'b0 : s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|s3_valid) begin
      s4_candidate <= s3_candidate;
      s4_sync <= s3_sync;
      s4_delta <= s3_delta;
      s4_csn <= s3_csn;
    end
    if (|s4_valid) begin
      s5_candidate <= s4_candidate;
      s5_sync <= s4_sync;
      s5_delta <= s4_delta;
      s5_csn <= s4_csn;
    end
  end

  // every field of a slot without an override is driven to 0
  logic [5:0]       sent;
  logic [5:0]       sent_candidate;
  logic [5:0]       sent_sync;
  logic [5:0]       sent_paired;
  logic [5:0][11:0] sent_delta;
  logic [5:0][7:0]  sent_preg;
  logic [5:0][5:0]  sent_csn;

  always_comb begin
    sent = flush_q ? 6'b0 : s5_valid;
    for (int i = 0; i < SLOTS; i++) begin
      sent_candidate[i] = sent[i] && s5_candidate[i];
      sent_sync[i] = sent[i] && s5_sync[i];
      sent_paired[i] = sent[i] && s5_paired[i];
      sent_delta[i] = sent[i] ? s5_delta[i] : 12'd0;
      sent_preg[i] = sent[i] ? s5_preg[i] : 8'd0;
      sent_csn[i] = sent[i] ? s5_csn[i] : 6'd0;
    end
  end

  // every output is a register with a synchronous reset, so the port is 0 from the first edge of a reset
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ov_valid <= '0;
      ov_sync <= '0;
      ov_rsp_delta <= '0;
      ov_paired <= '0;
      ov_preg <= '0;
      ov_csn <= '0;
      ov_cand <= '0;
    end else begin
      ov_valid <= sent;
      ov_sync <= sent_sync;
      ov_rsp_delta <= sent_delta;
      ov_paired <= sent_paired;
      ov_preg <= sent_preg;
      ov_csn <= sent_csn;
      ov_cand <= sent_candidate;
    end
  end

  // counted from the output registers, which keeps the adders off the path
  // from the released-register pins
  logic [2:0] paired_count;
  logic [2:0] sync_count;

  always_comb begin
    paired_count = '0;
    sync_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      paired_count = paired_count + 3'(ov_paired[i]);
      sync_count = sync_count + 3'(ov_sync[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      event_paired <= '0;
      event_sync <= '0;
    end else begin
      event_paired <= paired_count;
      event_sync <= sync_count;
    end
  end

endmodule
