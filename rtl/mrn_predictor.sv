module mrn_predictor (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         rn_ready,

  input  logic         fb_valid,
  input  logic [3:0]   fb_id,
  input  logic [41:0]  fb_addr,

  input  logic         flush_q,
  input  logic [3:0]   pb_read_id_a,
  input  logic [3:0]   pb_read_id_b,
  output logic [72:0]  pb_entry_a,
  output logic [72:0]  pb_entry_b,

  output logic [1:0]   fetch_predictor_request,
  output logic [1:0]   fetch_site_request,
  output logic [7:0]   fetch_site_row,

  input  logic [1:0]   train_predictor_busy,
  input  logic [7:0]   train_predictor_enable,
  input  logic [1:0]   train_predictor_write,
  input  logic [15:0]  train_predictor_address,
  input  logic [127:0] train_predictor_entry,
  input  logic         train_predictor_clear,
  input  logic         train_predictor_capture,
  input  logic [3:0]   train_predictor_way,
  input  logic         train_rmw_bank,
  input  logic         train_rmw_half,
  output logic [127:0] predictor_train_data,

  input  logic [1:0]   train_site_busy,
  input  logic [63:0]  site_read_data
);

  // fetch block registers
  logic        fetch_valid_q;
  logic [3:0]  fetch_id_q;
  logic [41:0] fetch_address_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= fb_valid & rn_ready;
    end
  end

  always_ff @(posedge clk) begin
    fetch_id_q <= fb_id;
    fetch_address_q <= fb_addr;
  end

  // hashes and bank requests
  logic [9:0]  fetch_set;
  logic [17:0] fetch_tag;
  logic [8:0]  fetch_site_index;
  logic [14:0] fetch_site_tag;

  mrn_predictor_hash u_hash (
    .address (fetch_address_q),
    .set     (fetch_set),
    .tag     (fetch_tag)
  );

  mrn_site_hash u_site_hash (
    .address (fetch_address_q),
    .index   (fetch_site_index),
    .tag     (fetch_site_tag)
  );

  assign fetch_predictor_request[0] = fetch_valid_q & ~fetch_set[0];
  assign fetch_predictor_request[1] = fetch_valid_q & fetch_set[0];
  assign fetch_site_request[0] = fetch_valid_q & ~fetch_site_index[0];
  assign fetch_site_request[1] = fetch_valid_q & fetch_site_index[0];
  assign fetch_site_row = fetch_site_index[8:1];

  logic [1:0] fetch_read;

  assign fetch_read = fetch_predictor_request & ~train_predictor_busy;

  // predictor macros, one per way and bank
  logic [7:0][63:0] way_data;
  logic [63:0]      write_row_q;

  for (genvar w = 0; w < 4; w++) begin : g_way
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic        chip_enable;
      logic [7:0]  address;
      logic [63:0] write_data;
      logic [63:0] read_data;
      logic [63:0] read_data_q;

      assign chip_enable = train_predictor_enable[2*w + b] | fetch_read[b];
      assign address = fetch_read[b] ? fetch_set[8:1] : train_predictor_address[8*b +: 8];
      assign write_data = train_predictor_clear ? 64'b0 : write_row_q;

      mrn_sram_256x64 u_sram (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (train_predictor_write[b]),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data)
      );

      // read data registered beside the macro
      always_ff @(posedge clk) begin
        read_data_q <= read_data;
      end

      assign way_data[2*w + b] = read_data_q;
    end
  end

  // read-modify-write data for training
  logic [3:0][63:0] way_write_row;
  logic [63:0]      write_row;

  for (genvar w = 0; w < 4; w++) begin : g_train_way
    logic [63:0] row;
    logic [31:0] entry;

    assign row = way_data[2*w + int'(train_rmw_bank)];
    assign entry = train_predictor_entry[32*w +: 32];
    assign predictor_train_data[32*w +: 32] = train_rmw_half ? row[63:32] : row[31:0];

    // the other half of the row is written back as it was read
    assign way_write_row[w] = train_predictor_way[w] ? (train_rmw_half ? {entry, row[31:0]} : {row[63:32], entry}) : 64'b0;
  end

  assign write_row = way_write_row[0] | way_write_row[1] | way_write_row[2] | way_write_row[3];

  // the write row waits here while fetch reads hold its bank
  always_ff @(posedge clk) begin
    if (train_predictor_capture) begin
      write_row_q <= write_row;
    end
  end

  // macro access stage
  logic        read_valid_q;
  logic [3:0]  read_id_q;
  logic        read_bank_q;
  logic        read_half_q;
  logic [17:0] read_tag_q;
  logic        read_displaced_q;
  logic        read_site_bank_q;
  logic [14:0] read_site_tag_q;
  logic        read_site_displaced_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_id_q <= fetch_id_q;
    read_bank_q <= fetch_set[0];
    read_half_q <= fetch_set[9];
    read_tag_q <= fetch_tag;
    read_displaced_q <= |(fetch_predictor_request & train_predictor_busy);
    read_site_bank_q <= fetch_site_index[0];
    read_site_tag_q <= fetch_site_tag;
    read_site_displaced_q <= |(fetch_site_request & train_site_busy);
  end

  // compare stage
  logic        compare_valid_q;
  logic [3:0]  compare_id_q;
  logic        compare_bank_q;
  logic        compare_half_q;
  logic [17:0] compare_tag_q;
  logic        compare_displaced_q;
  logic        compare_site_bank_q;
  logic [14:0] compare_site_tag_q;
  logic        compare_site_displaced_q;

  // a flush kills the blocks accepted at the two edges before it
  always_ff @(posedge clk) begin
    if (core_rst) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= read_valid_q & ~flush_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_id_q <= read_id_q;
    compare_bank_q <= read_bank_q;
    compare_half_q <= read_half_q;
    compare_tag_q <= read_tag_q;
    compare_displaced_q <= read_displaced_q;
    compare_site_bank_q <= read_site_bank_q;
    compare_site_tag_q <= read_site_tag_q;
    compare_site_displaced_q <= read_site_displaced_q;
  end

  // tag compare per way
  logic [55:0] way_result;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    logic [63:0] row;
    logic [31:0] entry;
    logic        hit;

    assign row = way_data[2*w + int'(compare_bank_q)];
    assign entry = compare_half_q ? row[63:32] : row[31:0];
    assign hit = entry[31] & (entry[30:13] == compare_tag_q) & ~compare_displaced_q;
    assign way_result[14*w +: 14] = hit ? {1'b1, entry[12:0]} : 14'b0;
  end

  // store-site compare
  logic [31:0] site_entry;
  logic        site_hit;
  logic [15:0] site_mask;

  assign site_entry = compare_site_bank_q ? site_read_data[63:32] : site_read_data[31:0];
  assign site_hit = site_entry[31] & (site_entry[30:16] == compare_site_tag_q) & ~compare_site_displaced_q;
  assign site_mask = site_hit ? site_entry[15:0] : 16'b0;

  // prediction buffer
  logic [15:0] buffer_valid_q;
  logic [71:0] buffer_data_q [16];

  always_ff @(posedge clk) begin
    if (core_rst || flush_q) begin
      buffer_valid_q <= '0;
    end else if (compare_valid_q) begin
      buffer_valid_q[compare_id_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid_q) begin
      buffer_data_q[compare_id_q] <= {site_mask, way_result};
    end
  end

  assign pb_entry_a = {buffer_valid_q[pb_read_id_a], buffer_data_q[pb_read_id_a]};
  assign pb_entry_b = {buffer_valid_q[pb_read_id_b], buffer_data_q[pb_read_id_b]};

endmodule
