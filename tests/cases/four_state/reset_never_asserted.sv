// replaces: rtl/mrn_reset_sync.sv
// expect: four_state.power_on
// a synchronizer that never asserts its reset, so no flop behind it is ever reset
module mrn_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out
);

  assign reset_out = 1'b0;

endmodule
