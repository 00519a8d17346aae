module store_file_tb #(
  parameter int STORE_DEPTH = 32
);

  localparam int GROUPS = 1200;
  localparam int SLOTS = 6;

  // slot roles
  localparam int ROLE_NONE = 0;
  localparam int ROLE_STORE = 1;
  localparam int ROLE_LOAD = 2;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic flush_q = 1'b0;
  logic rn_ready = 1'b1;
  logic [5:0] rn_free_valid = '0;
  logic [47:0] rn_free_preg = '0;
  logic s3_group = 1'b0;
  logic [5:0][5:0] s3_store_rank = '0;
  logic [5:0] s3_load = '0;
  logic [5:0][2:0] s3_earlier_candidates = '0;
  logic [2:0] s3_candidate_total = '0;
  logic [5:0][5:0] s3_read_step = '0;
  logic [5:0][3:0] s3_base = '0;
  logic [5:0][11:0] s3_epoch = '0;
  logic [5:0][31:0] s3_offset = '0;
  logic [5:0][7:0] s3_data_preg = '0;
  logic [15:0] s3_wrap = '0;
  logic [5:0][5:0] s3_csn;
  logic [5:0] s5_paired;
  logic [5:0][7:0] s5_preg;

  mrn_store_file #(.STORE_DEPTH(STORE_DEPTH)) dut (.*);

  // expected contents
  bit entry_valid [STORE_DEPTH];
  logic [47:0] entry_key [STORE_DEPTH];
  logic [7:0] entry_preg [STORE_DEPTH];
  logic [5:0] entry_csn [STORE_DEPTH];
  int write_pointer = 0;
  logic [5:0] sequence_number = '0;

  // stores still in the file, oldest first
  typedef struct packed {
    logic [47:0] key;
    logic [7:0]  preg;
    logic [5:0]  csn;
    int          place;
  } store_t;
  store_t recent [$];

  logic [63:0] random_state = 64'h0123_4567_89AB_CDEF;
  int unsigned seed = 1;
  int failures = 0;
  int edge_count = 0;

  // pairs that straddle a wrap, and pairs in all
  int csn_wrap_pairs = 0;
  int pointer_wrap_pairs = 0;
  int pairs = 0;
  int near_misses = 0;
  int released_pairs = 0;
  int released_reads = 0;
  bit entry_released [STORE_DEPTH];

  // edge of the last release of each register
  int released_edge [256];

  // expected outputs two edges after a group
  logic [5:0] expected_paired [int];
  logic [5:0][7:0] expected_preg [int];

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [47:0] random_key();
    logic [3:0] bases [4] = '{4'd1, 4'd3, 4'd5, 4'd7};
    logic [11:0] epochs [3] = '{12'd0, 12'd4095, 12'd17};
    logic [31:0] offsets [4] = '{32'd0, 32'd8, 32'd16, 32'hFFFF_FFF8};
    return {bases[random_below(4)], epochs[random_below(3)], offsets[random_below(4)]};
  endfunction

  function automatic int wrap(int place);
    return ((place % STORE_DEPTH) + STORE_DEPTH) % STORE_DEPTH;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d depth %0d %s", edge_count, STORE_DEPTH, message);
    failures++;
    if (failures >= 4) $finish;
  endfunction

  initial begin
    forever begin
      #0.625;
      clk = ~clk;
    end
  end

  // outputs for the group of two edges ago, sampled late in the cycle because a release at the coming edge
  // drops a pair
  always @(posedge clk) begin
    if (expected_paired.exists(edge_count)) begin
      if (s5_paired !== expected_paired[edge_count])
        fail($sformatf("s5_paired expected %b actual %b", expected_paired[edge_count], s5_paired));
      if (s5_preg !== expected_preg[edge_count])
        fail($sformatf("s5_preg expected %h actual %h", expected_preg[edge_count], s5_preg));
      expected_paired.delete(edge_count);
      expected_preg.delete(edge_count);
    end
    else if (edge_count > 4 && (s5_paired !== '0 || s5_preg !== '0))
      fail($sformatf("s5_paired %b s5_preg %h with no load", s5_paired, s5_preg));
    edge_count++;
  end

  task automatic step();
    @(negedge clk);
    #0.3;
  endtask

  // releases taken at the next edge: an entry holding one is invalid after that edge, and a pair read up to
  // two edges earlier is dropped
  task automatic release_registers();
    rn_ready = random_below(100) >= 10;
    rn_free_valid = '0;
    for (int lane = 0; lane < SLOTS; lane++) begin
      if (random_below(100) >= 12) continue;
      rn_free_valid[lane] = 1'b1;
      rn_free_preg[8*lane +: 8] = recent.size() > 0 && random_below(100) < 80 ?
                                  recent[random_below(recent.size())].preg : 8'(random_below(256));
    end
    if (!rn_ready) return;
    for (int lane = 0; lane < SLOTS; lane++) begin
      logic [7:0] preg = rn_free_preg[8*lane +: 8];
      if (!rn_free_valid[lane]) continue;
      released_edge[preg] = edge_count + 1;
      for (int due = edge_count; due <= edge_count + 2; due++)
        if (expected_paired.exists(due))
          for (int i = 0; i < SLOTS; i++)
            if (expected_paired[due][i] && expected_preg[due][i] == preg) begin
              expected_paired[due][i] = 1'b0;
              expected_preg[due][i] = '0;
              released_pairs++;
            end
      foreach (entry_valid[e])
        if (entry_valid[e] && entry_preg[e] == preg) begin
          entry_valid[e] = 1'b0;
          entry_released[e] = 1'b1;
        end
    end
  endtask

  task automatic idle_inputs();
    s3_group = 1'b0;
    s3_load = '0;
    s3_store_rank = '0;
    s3_candidate_total = '0;
    s3_earlier_candidates = '0;
    s3_wrap = '0;
    flush_q = 1'b0;
    rn_free_valid = '0;
  endtask

  task automatic clear_expected();
    foreach (entry_valid[e]) entry_valid[e] = 1'b0;
    recent.delete();
  endtask

  // one group: candidate stores, loads aimed at stores still in the file, and a register wrap
  task automatic send_group(bit allow_wrap);
    int role [SLOTS];
    int target [SLOTS];
    int stores = 0;
    int later;
    logic [47:0] load_key [SLOTS];
    logic [15:0] wrap_mask = '0;
    logic [5:0] paired = '0;
    logic [5:0][7:0] preg = '0;
    int pointer_before = write_pointer;

    idle_inputs();
    s3_group = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      int pick = random_below(100);
      role[i] = pick < 45 ? ROLE_STORE : pick < 80 ? ROLE_LOAD : ROLE_NONE;
      s3_earlier_candidates[i] = 3'(stores);
      {s3_base[i], s3_epoch[i], s3_offset[i]} = random_key();

      // a store names no register released at the three edges before its write
      do s3_data_preg[i] = 8'(random_below(256));
      while (released_edge[s3_data_preg[i]] >= edge_count - 2);
      if (role[i] == ROLE_STORE) begin
        s3_store_rank[i] = 6'(1) << stores;
        stores++;
      end
    end
    s3_candidate_total = 3'(stores);
    if (allow_wrap && random_below(100) < 4) wrap_mask[2 * random_below(4) + 1] = 1'b1;
    s3_wrap = wrap_mask;
    #0.01;

    // the csn of every slot, before anything is written
    for (int i = 0; i < SLOTS; i++)
      if (s3_csn[i] !== 6'(sequence_number + 6'(s3_earlier_candidates[i])))
        fail($sformatf("s3_csn slot %0d expected %0d actual %0d", i, sequence_number + s3_earlier_candidates[i],
                       s3_csn[i]));

    // loads: distance from the csn of the chosen store, as training would learn it
    for (int i = 0; i < SLOTS; i++) begin
      if (role[i] != ROLE_LOAD) continue;
      later = stores - int'(s3_earlier_candidates[i]);
      target[i] = -1;
      if (recent.size() > 0) begin
        int pick = random_below(recent.size());
        logic [5:0] distance = 6'(s3_csn[i] - recent[pick].csn - 6'd1);
        if (int'(distance) + later < STORE_DEPTH) begin
          target[i] = pick;
          load_key[i] = recent[pick].key;
          if (random_below(100) < 20) begin
            case (random_below(3))
              0: load_key[i][47:44] = load_key[i][47:44] ^ 4'h2;
              1: load_key[i][43:32] = load_key[i][43:32] ^ 12'h001;
              default: load_key[i][31:0] = load_key[i][31:0] ^ 32'h8000_0000;
            endcase
          end
          {s3_base[i], s3_epoch[i], s3_offset[i]} = load_key[i];
          s3_load[i] = 1'b1;
          s3_read_step[i] = 6'(wrap(int'(s3_earlier_candidates[i]) - 1 - int'(distance)));
        end
      end
    end

    // expected file after the writes
    foreach (entry_valid[e])
      if (entry_valid[e] && wrap_mask[entry_key[e][47:44]]) entry_valid[e] = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (role[i] != ROLE_STORE) continue;
      begin
        int place = wrap(pointer_before + int'(s3_earlier_candidates[i]));
        store_t entry;
        entry_valid[place] = !wrap_mask[s3_base[i]];
        entry_key[place] = {s3_base[i], s3_epoch[i], s3_offset[i]};
        entry_preg[place] = s3_data_preg[i];
        entry_csn[place] = s3_csn[i];
        entry_released[place] = 1'b0;
        entry.key = entry_key[place];
        entry.preg = s3_data_preg[i];
        entry.csn = s3_csn[i];
        entry.place = place;
        recent.push_back(entry);
      end
    end
    while (recent.size() > STORE_DEPTH) void'(recent.pop_front());
    for (int q = recent.size() - 1; q >= 0; q--)
      if (entry_csn[recent[q].place] != recent[q].csn || entry_key[recent[q].place] != recent[q].key) recent.delete(q);

    // expected reads
    for (int i = 0; i < SLOTS; i++) begin
      int place;
      if (!s3_load[i]) continue;
      place = wrap(pointer_before + int'(s3_read_step[i]));
      if (entry_valid[place] && entry_key[place] == {s3_base[i], s3_epoch[i], s3_offset[i]}) begin
        paired[i] = 1'b1;
        preg[i] = entry_preg[place];
        pairs++;
        if (s3_csn[i] < entry_csn[place]) csn_wrap_pairs++;
        if (place > pointer_before) pointer_wrap_pairs++;
      end
      else if (target[i] >= 0) begin
        near_misses++;
        if (entry_released[place]) released_reads++;
      end
    end
    write_pointer = wrap(pointer_before + stores);
    sequence_number = sequence_number + 6'(stores);
    expected_paired[edge_count + 2] = paired;
    expected_preg[edge_count + 2] = preg;
    release_registers();
    step();
  endtask

  task automatic reset_file();
    core_rst = 1'b1;
    idle_inputs();
    repeat (2) step();
    core_rst = 1'b0;
    clear_expected();
    write_pointer = 0;
    sequence_number = '0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    foreach (entry_valid[e]) entry_valid[e] = 1'b0;
    foreach (released_edge[p]) released_edge[p] = -100;
    step();
    reset_file();

    for (int g = 0; g < GROUPS; g++) begin
      if (random_below(100) < 15) begin
        idle_inputs();
        release_registers();
        step();
      end
      else if (g % 400 == 399) begin
        idle_inputs();
        flush_q = 1'b1;
        step();
        clear_expected();
      end
      else send_group(g > 200);
      if (g == 700) reset_file();
    end
    idle_inputs();
    repeat (4) step();

    if (csn_wrap_pairs < 20) fail($sformatf("only %0d pairs straddle the csn wrap", csn_wrap_pairs));
    if (pointer_wrap_pairs < 20) fail($sformatf("only %0d pairs straddle the pointer wrap", pointer_wrap_pairs));
    if (near_misses < 20) fail($sformatf("only %0d near misses", near_misses));
    if (released_pairs < 20) fail($sformatf("only %0d pairs dropped by a release", released_pairs));
    if (released_reads < 20) fail($sformatf("only %0d loads of released entries", released_reads));
    if (failures == 0) begin
      $display("depth %0d: %0d pairs, %0d across the csn wrap, %0d across the pointer wrap, %0d near misses",
               STORE_DEPTH, pairs, csn_wrap_pairs, pointer_wrap_pairs, near_misses);
      $display("depth %0d: %0d pairs dropped by a release, %0d loads of released entries", STORE_DEPTH, released_pairs,
               released_reads);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
