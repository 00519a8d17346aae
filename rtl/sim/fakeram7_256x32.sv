module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] rows [256];

  // a write replaces the row, where the kit's model ORs it in
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      rows[addr_in] <= wd_in;
    end
  end

  // read data holds on a write and while ce_in is low, where the kit's model drives x
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= rows[addr_in];
    end
  end

endmodule
