module mrn_store_site (
  input  logic        clk,

  input  logic [1:0]  fetch_site_request,
  input  logic [7:0]  fetch_site_row,

  input  logic [1:0]  train_site_busy,
  input  logic [1:0]  train_site_enable,
  input  logic [1:0]  train_site_write,
  input  logic [15:0] train_site_address,
  input  logic [31:0] train_site_data,

  output logic [63:0] site_read_data
);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        fetch_read;
    logic        chip_enable;
    logic [7:0]  address;
    logic [31:0] read_data;
    logic [31:0] read_data_q;

    // port mux, training and clear first
    assign fetch_read = fetch_site_request[b] & ~train_site_busy[b];
    assign chip_enable = train_site_enable[b] | fetch_read;
    assign address = fetch_read ? fetch_site_row : train_site_address[8*b +: 8];

    mrn_sram_256x32 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (train_site_write[b]),
      .address      (address),
      .write_data   (train_site_data),
      .read_data    (read_data)
    );

    // read data registered beside the macro
    always_ff @(posedge clk) begin
      read_data_q <= read_data;
    end

    assign site_read_data[32*b +: 32] = read_data_q;
  end

endmodule
