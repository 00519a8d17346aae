module mrn_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic axi_clk_en,
  input  logic test_mode,
  output logic clk_axi,
  output logic core_rst,
  output logic axi_rst
);

  logic axi_phase_q;

  // no reset here, because a core reset must keep clk_axi running
  always_ff @(posedge clk) begin
    axi_phase_q <= axi_clk_en;
  end

  mrn_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (axi_phase_q),
    .test_enable (test_mode),
    .gated_clk   (clk_axi)
  );

  mrn_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_rst)
  );

  mrn_reset_sync u_axi_reset_sync (
    .clk        (clk_axi),
    .reset_in_n (axi_rst_n),
    .test_mode  (test_mode),
    .reset_out  (axi_rst)
  );

endmodule
