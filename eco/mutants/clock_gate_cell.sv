// behaviour of the kit's clock gate, whose model relies on timing checks that verilator does not run
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA || SE;

  assign GCLK = CLK && enable_latched;

endmodule
