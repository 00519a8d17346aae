package mrn_pkg;

  localparam int SLOTS = 6;
  localparam int REGISTERS = 16;

  // store-file depth, legal from 24 to 40
  localparam int STORE_DEPTH = 24;

  // micro-op kinds
  localparam logic [3:0] KIND_LOAD = 4'd1;
  localparam logic [3:0] KIND_STORE = 4'd2;
  localparam logic [3:0] KIND_PUSH = 4'd3;
  localparam logic [3:0] KIND_POP = 4'd4;
  localparam logic [3:0] KIND_CALL = 4'd5;
  localparam logic [3:0] KIND_RET = 4'd6;
  localparam logic [3:0] KIND_RSP_ADJUST = 4'd7;

  localparam logic [3:0] REGISTER_RSP = 4'd4;

  // slot ranges [first, last) with first < last <= SLOTS, numbered by last then first
  localparam int RANGES = SLOTS * (SLOTS + 1) / 2;

  function automatic int range_index(int first, int last);
    return last * (last - 1) / 2 + first;
  endfunction

  // 3:2 compressor
  function automatic logic [31:0] compress_sum(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] compress_carry(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

endpackage
