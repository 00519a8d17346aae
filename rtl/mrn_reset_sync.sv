module mrn_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out
);

  logic first_stage;
  logic release_stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      release_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      release_stage <= first_stage;
    end
  end

  // held inactive in test mode so that scan controls every other flop
  assign reset_out = !release_stage && !test_mode;

endmodule
