module mrn_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out
);

  logic first_stage;
  logic release_stage;

  // plain flops for assertion as well as release, so that every flop of the
  // domain enters and leaves reset at the same edge
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    release_stage <= first_stage;
  end

  // held inactive in test mode so that scan controls every other flop
  assign reset_out = !release_stage && !test_mode;

endmodule
