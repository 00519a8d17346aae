module mrn_epoch_table
  import mrn_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst,
  input  logic              flush_q,

  // stage 2
  input  logic              s2_group,
  input  logic [15:0][2:0]  s2_write_count,
  input  logic [5:0][3:0]   s2_base,
  input  logic [5:0][2:0]   s2_base_writes,

  // stage 3
  output logic [5:0][11:0]  s3_epoch,
  output logic [15:0]       s3_wrap
);

  logic [15:0][11:0] epoch;
  logic [15:0][11:0] epoch_next;
  logic [15:0]       wrap;

  always_comb begin
    for (int r = 0; r < REGISTERS; r++) begin
      {wrap[r], epoch_next[r]} = {1'b0, epoch[r]} + 13'(s2_write_count[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      epoch <= '0;
      s3_wrap <= '0;
    end else begin
      if (s2_group && !flush_q) begin
        epoch <= epoch_next;
      end
      s3_wrap <= s2_group && !flush_q ? wrap : 16'b0;
    end
  end

  // base epochs before this group's own writes
  always_ff @(posedge clk) begin
    if (s2_group) begin
      for (int i = 0; i < SLOTS; i++) begin
        s3_epoch[i] <= epoch[s2_base[i]] + 12'(s2_base_writes[i]);
      end
    end
  end

endmodule
