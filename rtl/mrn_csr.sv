module mrn_csr (
  input  logic        clk_axi,
  input  logic        axi_rst,
  input  logic        axi_rst_n,
  input  logic        core_rst,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  // only the bytes and bits that hold configuration are stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic [31:0] count_groups,
  input  logic [31:0] count_paired,
  input  logic [31:0] count_syncs,
  input  logic [31:0] count_replays,
  input  logic [31:0] count_verdicts,
  input  logic [31:0] count_displaced,

  output logic        cfg_pair_enable,
  output logic        cfg_all_stores,
  output logic        cfg_rsp_pair_disable,
  output logic        cfg_train_enable,
  output logic [2:0]  cfg_thresh_pair,
  output logic [2:0]  cfg_thresh_init
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_THRESH = 12'h004;
  localparam logic [11:0] ADDR_INFO = 12'h008;
  localparam logic [11:0] ADDR_GROUPS = 12'h010;
  localparam logic [11:0] ADDR_PAIRED = 12'h014;
  localparam logic [11:0] ADDR_SYNCS = 12'h018;
  localparam logic [11:0] ADDR_REPLAYS = 12'h01C;
  localparam logic [11:0] ADDR_VERDICTS = 12'h020;
  localparam logic [11:0] ADDR_DISPLACED = 12'h024;

  localparam logic [31:0] INFO_VALUE = {16'h4D52, 8'(mrn_pkg::STORE_DEPTH), 8'h01};

  logic        write_address_held;
  logic [11:0] write_address;
  logic        write_data_held;
  logic [6:0]  write_data;
  logic        write_strobe;
  logic        write_fire;
  logic        write_mapped;
  logic        write_response_valid;

  logic        read_address_held;
  logic [11:0] read_address;
  logic        read_response_valid;
  logic [31:0] read_value;
  logic        read_error;

  // ready goes low as soon as the synchronized axi reset is asserted, and the
  // synchronous reset of the state catches up at the next clk_axi edge
  assign axi_awready = !write_address_held && !write_response_valid && !axi_rst;
  assign axi_wready = !write_data_held && !write_response_valid && !axi_rst;
  assign axi_arready = !read_address_held && !read_response_valid && !axi_rst;

  // the axi protocol wants both response valids low during reset, so they also
  // follow the reset input itself, ahead of its synchronizer
  assign axi_bvalid = write_response_valid && !axi_rst && axi_rst_n;
  assign axi_rvalid = read_response_valid && !axi_rst && axi_rst_n;

  // write address and data
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        write_address_held <= 1'b1;
      end else if (write_fire) begin
        write_address_held <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        write_data_held <= 1'b1;
      end else if (write_fire) begin
        write_data_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_awvalid && axi_awready) begin
      write_address <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata[6:0];
      write_strobe <= axi_wstrb[0];
    end
  end

  assign write_fire = write_address_held && write_data_held;

  always_comb begin
    case (write_address)
      ADDR_CTRL, ADDR_THRESH, ADDR_INFO: write_mapped = 1'b1;
      ADDR_GROUPS, ADDR_PAIRED, ADDR_SYNCS: write_mapped = 1'b1;
      ADDR_REPLAYS, ADDR_VERDICTS, ADDR_DISPLACED: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  // write response
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      write_response_valid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      write_response_valid <= 1'b1;
      axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_bready) begin
      write_response_valid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end
  end

  // configuration registers
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      cfg_pair_enable <= 1'b1;
      cfg_all_stores <= 1'b0;
      cfg_rsp_pair_disable <= 1'b0;
      cfg_train_enable <= 1'b1;
      cfg_thresh_pair <= 3'd4;
      cfg_thresh_init <= 3'd4;
    end else if (write_fire && write_strobe) begin
      if (write_address == ADDR_CTRL) begin
        cfg_pair_enable <= write_data[0];
        cfg_all_stores <= write_data[1];
        cfg_rsp_pair_disable <= write_data[2];
        cfg_train_enable <= write_data[3];
      end
      if (write_address == ADDR_THRESH) begin
        cfg_thresh_pair <= write_data[2:0];
        cfg_thresh_init <= write_data[6:4];
      end
    end
  end

  // read address
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      read_address_held <= 1'b0;
    end else begin
      read_address_held <= axi_arvalid && axi_arready;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_arvalid && axi_arready) begin
      read_address <= axi_araddr;
    end
  end

  // read select
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_address)
      ADDR_CTRL: read_value = {28'b0, cfg_train_enable, cfg_rsp_pair_disable, cfg_all_stores, cfg_pair_enable};
      ADDR_THRESH: read_value = {25'b0, cfg_thresh_init, 1'b0, cfg_thresh_pair};
      ADDR_INFO: read_value = INFO_VALUE;
      ADDR_GROUPS: read_value = count_groups;
      ADDR_PAIRED: read_value = count_paired;
      ADDR_SYNCS: read_value = count_syncs;
      ADDR_REPLAYS: read_value = count_replays;
      ADDR_VERDICTS: read_value = count_verdicts;
      ADDR_DISPLACED: read_value = count_displaced;
      default: read_error = 1'b1;
    endcase
    if (core_rst && read_address >= ADDR_GROUPS && read_address <= ADDR_DISPLACED) begin
      read_value = '0;
      read_error = 1'b1;
    end
  end

  // read response
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      read_response_valid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else if (read_address_held) begin
      read_response_valid <= 1'b1;
      axi_rdata <= read_value;
      axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_rready) begin
      read_response_valid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end
  end

endmodule
