package mrn_tb_pkg;

  // micro-op kinds
  localparam logic [3:0] KIND_OTHER = 4'd0;
  localparam logic [3:0] KIND_LOAD = 4'd1;
  localparam logic [3:0] KIND_STORE = 4'd2;
  localparam logic [3:0] KIND_PUSH = 4'd3;
  localparam logic [3:0] KIND_POP = 4'd4;
  localparam logic [3:0] KIND_CALL = 4'd5;
  localparam logic [3:0] KIND_RET = 4'd6;
  localparam logic [3:0] KIND_ADJUST = 4'd7;
  localparam logic [3:0] KIND_NOP = 4'd8;

  // architectural registers
  localparam logic [3:0] RAX = 4'd0;
  localparam logic [3:0] RCX = 4'd1;
  localparam logic [3:0] RDX = 4'd2;
  localparam logic [3:0] RBX = 4'd3;
  localparam logic [3:0] RSP = 4'd4;
  localparam logic [3:0] RBP = 4'd5;
  localparam logic [3:0] RSI = 4'd6;
  localparam logic [3:0] RDI = 4'd7;
  localparam logic [3:0] R8 = 4'd8;
  localparam logic [3:0] R9 = 4'd9;
  localparam logic [3:0] R10 = 4'd10;
  localparam logic [3:0] R11 = 4'd11;
  localparam logic [3:0] R12 = 4'd12;
  localparam logic [3:0] R15 = 4'd15;

  // verdict kinds
  localparam logic [1:0] VD_CONFIRM = 2'd0;
  localparam logic [1:0] VD_MISPAIR = 2'd1;
  localparam logic [1:0] VD_LEARN = 2'd2;
  localparam logic [1:0] VD_IGNORED = 2'd3;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_THRESH = 12'h004;
  localparam logic [11:0] REG_INFO = 12'h008;
  localparam logic [11:0] REG_GROUPS = 12'h010;
  localparam logic [11:0] REG_PAIRED = 12'h014;
  localparam logic [11:0] REG_SYNCS = 12'h018;
  localparam logic [11:0] REG_REPLAYS = 12'h01C;
  localparam logic [11:0] REG_VERDICTS = 12'h020;
  localparam logic [11:0] REG_DISPLACED = 12'h024;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0009;
  localparam logic [31:0] CTRL_ALL_STORES = 32'h0000_000B;
  localparam logic [31:0] CTRL_RSP_PAIR_DISABLE = 32'h0000_0004;
  localparam logic [31:0] THRESH_RESET = 32'h0000_0044;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef struct packed {
    logic        valid;
    logic [3:0]  kind;
    logic        reads_rsp;
    logic        dest_valid;
    logic [3:0]  dest;
    logic        base_valid;
    logic [3:0]  base;
    logic        indexed;
    logic [31:0] disp;
    logic [1:0]  size;
    logic [15:0] imm;
    logic [7:0]  data_preg;
    logic [3:0]  pos;
    logic        fb_sel;
  } micro_op_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [7:0]  rob;
    logic [41:0] load_addr;
    logic [3:0]  load_pos;
    logic [5:0]  load_csn;
    logic [41:0] store_addr;
    logic [3:0]  store_pos;
    logic [5:0]  store_csn;
    logic        store_cand;
  } verdict_t;

  function automatic micro_op_t op_empty();
    micro_op_t op;
    op = '0;
    return op;
  endfunction

  function automatic micro_op_t op_nop();
    micro_op_t op;
    op = '0;
    op.valid = 1'b1;
    op.kind = KIND_NOP;
    return op;
  endfunction

  // alu result written to a register
  function automatic micro_op_t op_write(logic [3:0] dest);
    micro_op_t op;
    op = op_nop();
    op.kind = KIND_OTHER;
    op.dest_valid = 1'b1;
    op.dest = dest;
    return op;
  endfunction

  function automatic micro_op_t op_load(logic [3:0] base, logic [31:0] disp, logic [3:0] dest);
    micro_op_t op;
    op = op_nop();
    op.kind = KIND_LOAD;
    op.base_valid = 1'b1;
    op.base = base;
    op.disp = disp;
    op.size = 2'd3;
    op.dest_valid = 1'b1;
    op.dest = dest;
    return op;
  endfunction

  function automatic micro_op_t op_store(logic [3:0] base, logic [31:0] disp, logic [7:0] preg);
    micro_op_t op;
    op = op_nop();
    op.kind = KIND_STORE;
    op.base_valid = 1'b1;
    op.base = base;
    op.disp = disp;
    op.size = 2'd3;
    op.data_preg = preg;
    return op;
  endfunction

  function automatic micro_op_t op_push(logic [7:0] preg, logic [1:0] size = 2'd3);
    micro_op_t op;
    op = op_nop();
    op.kind = KIND_PUSH;
    op.base_valid = 1'b1;
    op.base = RSP;
    op.size = size;
    op.data_preg = preg;
    return op;
  endfunction

  function automatic micro_op_t op_pop(logic [3:0] dest, logic [1:0] size = 2'd3);
    micro_op_t op;
    op = op_nop();
    op.kind = KIND_POP;
    op.base_valid = 1'b1;
    op.base = RSP;
    op.size = size;
    op.dest_valid = 1'b1;
    op.dest = dest;
    return op;
  endfunction

  function automatic micro_op_t op_call(logic [7:0] preg = 8'h00);
    micro_op_t op;
    op = op_nop();
    op.kind = KIND_CALL;
    op.base_valid = 1'b1;
    op.base = RSP;
    op.size = 2'd3;
    op.data_preg = preg;
    return op;
  endfunction

  function automatic micro_op_t op_ret(logic [15:0] imm = 16'd0);
    micro_op_t op;
    op = op_nop();
    op.kind = KIND_RET;
    op.base_valid = 1'b1;
    op.base = RSP;
    op.size = 2'd3;
    op.imm = imm;
    return op;
  endfunction

  // add rsp, imm (negative for sub rsp)
  function automatic micro_op_t op_adjust(int imm);
    micro_op_t op;
    op = op_nop();
    op.kind = KIND_ADJUST;
    op.imm = imm[15:0];
    return op;
  endfunction

  // mov rsp, rbp and lea rsp, [rbp - n]
  function automatic micro_op_t op_rsp_write();
    return op_write(RSP);
  endfunction

  // mov reg, rsp
  function automatic micro_op_t op_read_rsp(logic [3:0] dest);
    micro_op_t op;
    op = op_write(dest);
    op.reads_rsp = 1'b1;
    return op;
  endfunction

  function automatic micro_op_t at(micro_op_t op, int pos, bit next_block = 1'b0);
    micro_op_t placed;
    placed = op;
    placed.pos = pos[3:0];
    placed.fb_sel = next_block;
    return placed;
  endfunction

  function automatic verdict_t verdict(logic [1:0] kind, logic [7:0] rob, logic [41:0] load_addr,
                                       int load_pos);
    verdict_t v;
    v = '0;
    v.valid = 1'b1;
    v.kind = kind;
    v.rob = rob;
    v.load_addr = load_addr;
    v.load_pos = load_pos[3:0];
    return v;
  endfunction

  // learned distance d: load_csn - store_csn - 1 = d
  function automatic verdict_t learn_distance(logic [41:0] load_addr, int load_pos, int distance);
    verdict_t v;
    v = verdict(VD_LEARN, 8'd0, load_addr, load_pos);
    v.load_csn = 6'(distance + 1);
    v.store_csn = 6'd0;
    v.store_cand = 1'b1;
    return v;
  endfunction

  function automatic verdict_t learn_site(logic [41:0] store_addr, int store_pos);
    verdict_t v;
    v = verdict(VD_LEARN, 8'd0, 42'd0, 0);
    v.store_addr = store_addr;
    v.store_pos = store_pos[3:0];
    v.store_cand = 1'b0;
    return v;
  endfunction

  // fetch-block address in predictor set s, with every other bit mixed from s and t
  function automatic logic [41:0] block_address(int set, int t);
    logic [63:0] mix = 64'(set + 1) * 64'h9E37_79B9_7F4A_7C15 ^ 64'(t + 1) * 64'hC2B2_AE3D_27D4_EB4F;
    logic [41:0] a = mix[63:22];
    a[9:0] = 10'(set) ^ a[19:10] ^ a[29:20];
    return a;
  endfunction

  // address with store-site index s
  function automatic logic [41:0] site_address(int index, int t);
    logic [41:0] a = block_address(index, t);
    a[8:0] = 9'(index) ^ a[17:9];
    return a;
  endfunction

endpackage
