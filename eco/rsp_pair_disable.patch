--- a/model/mrn_ref.sv
+++ b/model/mrn_ref.sv
@@ -126,6 +126,7 @@
     logic [3:0]   fb_id_next;
     logic [5:0]   fb_sel;
     logic         pair_enable;
+    logic         rsp_pair_disable;
     logic         all_stores;
     logic [2:0]   thresh_pair;
   } group_t;
@@ -240,6 +241,7 @@
 
   logic       ctrl_pair_enable;
   logic       ctrl_all_stores;
+  logic       ctrl_rsp_pair_disable;
   logic       ctrl_train_enable;
   logic [2:0] thresh_pair;
   logic [2:0] thresh_init;
@@ -544,6 +546,7 @@
       if (slot_valid[i] && slot_base_valid[i] && !slot_indexed[i] && slot_size[2*i +: 2] == 2'd3
           && (kind == KIND_LOAD || kind == KIND_POP || kind == KIND_RET)
           && stage3_group.pair_enable && stage3_predicted[i]
+          && !(stage3_group.rsp_pair_disable && base == RSP)
           && distance + later < STORE_DEPTH
           && store_valid_next[entry]
           && store_base_next[4*entry +: 4] == base
@@ -629,7 +632,7 @@
       if (group_accept)
         stage1_group <= {rn_valid, rn_kind, rn_reads_rsp, rn_dest_valid, rn_dest, rn_base_valid, rn_base,
                          rn_indexed, rn_disp, rn_size, rn_imm, rn_data_preg, rn_pos, rn_fb_id, rn_fb_id_next,
-                         rn_fb_sel, ctrl_pair_enable, ctrl_all_stores, thresh_pair};
+                         rn_fb_sel, ctrl_pair_enable, ctrl_rsp_pair_disable, ctrl_all_stores, thresh_pair};
       else
         stage1_group <= '0;
 
@@ -1066,6 +1069,7 @@
     if (!axi_run) begin
       ctrl_pair_enable <= 1'b1;
       ctrl_all_stores <= 1'b0;
+      ctrl_rsp_pair_disable <= 1'b0;
       ctrl_train_enable <= 1'b1;
       thresh_pair <= 3'd4;
       thresh_init <= 3'd4;
@@ -1095,6 +1099,7 @@
         if (write_strobe && write_address == 12'h000) begin
           ctrl_pair_enable <= write_data[0];
           ctrl_all_stores <= write_data[1];
+          ctrl_rsp_pair_disable <= write_data[2];
           ctrl_train_enable <= write_data[3];
         end
         if (write_strobe && write_address == 12'h004) begin
@@ -1127,7 +1132,7 @@
           axi_rresp <= RESP_SLVERR;
         else
           case (read_address)
-            12'h000: axi_rdata <= {28'b0, ctrl_train_enable, 1'b0, ctrl_all_stores, ctrl_pair_enable};
+            12'h000: axi_rdata <= {28'b0, ctrl_train_enable, ctrl_rsp_pair_disable, ctrl_all_stores, ctrl_pair_enable};
             12'h004: axi_rdata <= {25'b0, thresh_init, 1'b0, thresh_pair};
             12'h008: axi_rdata <= {16'h4D52, 8'(STORE_DEPTH), 8'h01};
             12'h010: axi_rdata <= count_groups;
--- a/rtl/mrn_csr.sv
+++ b/rtl/mrn_csr.sv
@@ -33,6 +33,7 @@
 
   output logic        cfg_pair_enable,
   output logic        cfg_all_stores,
+  output logic        cfg_rsp_pair_disable,
   output logic        cfg_train_enable,
   output logic [2:0]  cfg_thresh_pair,
   output logic [2:0]  cfg_thresh_init
@@ -135,6 +136,7 @@
     if (axi_rst) begin
       cfg_pair_enable <= 1'b1;
       cfg_all_stores <= 1'b0;
+      cfg_rsp_pair_disable <= 1'b0;
       cfg_train_enable <= 1'b1;
       cfg_thresh_pair <= 3'd4;
       cfg_thresh_init <= 3'd4;
@@ -142,6 +144,7 @@
       if (write_address == ADDR_CTRL) begin
         cfg_pair_enable <= write_data[0];
         cfg_all_stores <= write_data[1];
+        cfg_rsp_pair_disable <= write_data[2];
         cfg_train_enable <= write_data[3];
       end
       if (write_address == ADDR_THRESH) begin
@@ -171,7 +174,7 @@
     read_value = '0;
     read_error = 1'b0;
     case (read_address)
-      ADDR_CTRL: read_value = {28'b0, cfg_train_enable, 1'b0, cfg_all_stores, cfg_pair_enable};
+      ADDR_CTRL: read_value = {28'b0, cfg_train_enable, cfg_rsp_pair_disable, cfg_all_stores, cfg_pair_enable};
       ADDR_THRESH: read_value = {25'b0, cfg_thresh_init, 1'b0, cfg_thresh_pair};
       ADDR_INFO: read_value = INFO_VALUE;
       ADDR_GROUPS: read_value = count_groups;
--- a/rtl/mrn_group.sv
+++ b/rtl/mrn_group.sv
@@ -32,6 +32,7 @@
   // configuration
   input  logic         cfg_pair_enable,
   input  logic         cfg_all_stores,
+  input  logic         cfg_rsp_pair_disable,
   input  logic [2:0]   cfg_thresh_pair,
 
   // prediction buffer
@@ -119,6 +120,7 @@
     .rn_flush_delta        (rn_flush_delta),
     .cfg_pair_enable       (cfg_pair_enable),
     .cfg_all_stores        (cfg_all_stores),
+    .cfg_rsp_pair_disable  (cfg_rsp_pair_disable),
     .cfg_thresh_pair       (cfg_thresh_pair),
     .flush_q               (flush_q),
     .flush_delta_q         (flush_delta_q),
--- a/rtl/mrn_group_in.sv
+++ b/rtl/mrn_group_in.sv
@@ -33,6 +33,7 @@
   // configuration
   input  logic                      cfg_pair_enable,
   input  logic                      cfg_all_stores,
+  input  logic                      cfg_rsp_pair_disable,
   input  logic [2:0]                cfg_thresh_pair,
 
   output logic                      flush_q,
@@ -95,6 +96,7 @@
   logic [3:0]       in_fb_id_next;
   logic [5:0]       in_fb_sel;
   logic             pair_enable_q;
+  logic             rsp_pair_disable_q;
   logic             all_stores_q;
   logic [2:0]       thresh_pair_q;
 
@@ -133,6 +135,7 @@
   // sampled with the group at its accept edge
   always_ff @(posedge clk) begin
     pair_enable_q <= cfg_pair_enable;
+    rsp_pair_disable_q <= cfg_rsp_pair_disable;
     all_stores_q <= cfg_all_stores;
     thresh_pair_q <= cfg_thresh_pair;
   end
@@ -392,7 +395,7 @@
       store_kind[i] = in_kind[i] == KIND_STORE || in_kind[i] == KIND_PUSH || in_kind[i] == KIND_CALL;
       load_kind[i] = in_kind[i] == KIND_LOAD || in_kind[i] == KIND_POP || in_kind[i] == KIND_RET;
       candidate[i] = in_valid[i] && store_kind[i] && pairable[i] && (site_bit[i] || all_stores_q);
-      load_predicted[i] = in_valid[i] && load_kind[i] && pairable[i] && pair_enable_q && predicted[i];
+      load_predicted[i] = in_valid[i] && load_kind[i] && pairable[i] && pair_enable_q && predicted[i] && !(rsp_pair_disable_q && rsp_base[i]);
     end
 
     for (int i = 0; i < SLOTS; i++) begin
--- a/rtl/shrimp_mrn.sv
+++ b/rtl/shrimp_mrn.sv
@@ -94,6 +94,7 @@
   // configuration
   logic         cfg_pair_enable;
   logic         cfg_all_stores;
+  logic         cfg_rsp_pair_disable;
   logic         cfg_train_enable;
   logic [2:0]   cfg_thresh_pair;
   logic [2:0]   cfg_thresh_init;
@@ -178,6 +179,7 @@
     .rn_flush_delta  (rn_flush_delta),
     .cfg_pair_enable (cfg_pair_enable),
     .cfg_all_stores  (cfg_all_stores),
+    .cfg_rsp_pair_disable (cfg_rsp_pair_disable),
     .cfg_thresh_pair (cfg_thresh_pair),
     .flush_q         (flush_q),
     .pb_read_id_a    (pb_read_id_a),
@@ -322,6 +324,7 @@
     .count_displaced  (count_displaced),
     .cfg_pair_enable  (cfg_pair_enable),
     .cfg_all_stores   (cfg_all_stores),
+    .cfg_rsp_pair_disable (cfg_rsp_pair_disable),
     .cfg_train_enable (cfg_train_enable),
     .cfg_thresh_pair  (cfg_thresh_pair),
     .cfg_thresh_init  (cfg_thresh_init)
--- a/tb/mrn_tb_pkg.sv
+++ b/tb/mrn_tb_pkg.sv
@@ -41,6 +41,7 @@
 
   localparam logic [31:0] CTRL_RESET = 32'h0000_0009;
   localparam logic [31:0] CTRL_ALL_STORES = 32'h0000_000B;
+  localparam logic [31:0] CTRL_RSP_PAIR_DISABLE = 32'h0000_0004;
   localparam logic [31:0] THRESH_RESET = 32'h0000_0044;
 
   localparam logic [1:0] RESP_OKAY = 2'd0;
--- a/tb/shrimp_mrn_tb.sv
+++ b/tb/shrimp_mrn_tb.sv
@@ -1066,6 +1066,64 @@
     if (paired) paired_expected++;
   endfunction
 
+  function automatic logic [47:0] slot_pregs(logic [7:0] p0, logic [7:0] p1, logic [7:0] p2, logic [7:0] p3,
+                                             logic [7:0] p4, logic [7:0] p5);
+    return {p5, p4, p3, p2, p1, p0};
+  endfunction
+
+  // pairing of every slot, and candidates and sequence numbers unless csn is negative
+  function automatic void expect_group(int unsigned accepted, logic [5:0] candidates, logic [5:0] paired,
+                                       logic [47:0] pregs, int csn);
+    for (int i = 0; i < 6; i++) begin
+      expect_paired_slot(accepted, i, paired[i], pregs[8*i +: 8]);
+      if (csn >= 0) begin
+        expect_cand(accepted, i, candidates[i]);
+        expect_csn(accepted, i, csn + $countones(candidates & 6'((1 << i) - 1)));
+      end
+    end
+  endfunction
+
+  // push and pop, store and load on rbp, call and ret, each load predicted at distance 0
+  function automatic group_t rsp_pair_group(int block, logic [7:0] first_preg);
+    return group_of(at(op_push(first_preg), 0), at(op_pop(RCX), 1), at(op_store(RBP, 32'h300, first_preg + 8'd1), 2),
+                    at(op_load(RBP, 32'h300, RDX), 3), at(op_call(first_preg + 8'd2), 4), at(op_ret(), 5), block);
+  endfunction
+
+  task automatic learn_rsp_pairs(logic [41:0] address);
+    verdict_t learns [$];
+    for (int position = 1; position < 6; position += 2) learns.push_back(learn_distance(address, position, 0));
+    send_learns(learns);
+  endtask
+
+  // g at every edge until four edges after a write of CTRL takes effect, which is the edge at which axi_bvalid
+  // rises. groups accepted up to that edge see the old rsp_pair_disable, and later ones the new value
+  task automatic groups_across_write(group_t g, logic [5:0] candidates, logic [5:0] paired, logic [47:0] pregs,
+                                     logic old_disable, inout int csn);
+    int unsigned first = 0;
+    int unsigned effect = 0;
+    int unsigned limit = edge_count + WAIT_LIMIT;
+    logic [5:0] rsp_loads = '0;
+    for (int i = 0; i < 6; i++)
+      rsp_loads[i] = g.slot[i].valid && g.slot[i].base_valid && g.slot[i].base == RSP
+                     && (g.slot[i].kind == KIND_LOAD || g.slot[i].kind == KIND_POP || g.slot[i].kind == KIND_RET);
+    while (effect == 0 || edge_count < effect + 4) begin
+      logic rsp_off;
+      put_group(g);
+      cycle();
+      if (group_edge != edge_count) fail($sformatf("cycle %0d group refused beside a write of CTRL", edge_count));
+      if (first == 0) first = edge_count;
+      if (effect == 0 && axi_bvalid) effect = edge_count;
+      rsp_off = (effect == 0 || effect == edge_count) ? old_disable : !old_disable;
+      expect_group(edge_count, candidates, paired & ~(rsp_off ? rsp_loads : 6'b0), pregs, csn);
+      if (csn >= 0) csn += $countones(candidates);
+      if (edge_count > limit) begin
+        fail("write of CTRL never took effect");
+        break;
+      end
+    end
+    check("groups accepted before the write of CTRL took effect", 32'd1, 32'(first < effect));
+  endtask
+
   // load pairing
   task automatic test_pairing();
     int unsigned e;
@@ -1086,6 +1144,10 @@
     logic [41:0] high_block = block_address(63, 1);
     logic [31:0] last_store_disp = '0;
     logic [7:0] last_store_preg = '0;
+    logic [41:0] rsp_block = block_address(64, 1);
+    logic [41:0] rsp_store_block = block_address(65, 1);
+    logic [41:0] rsp_late_block = block_address(66, 1);
+    group_t rsp_store_group;
 
     // loads in every slot, with each count of later stores, just inside and just outside rule 3
     for (int slot = 0; slot < 6; slot++)
@@ -1342,8 +1404,53 @@
         send_group(g, e);
         for (int i = 0; i < 6; i++)
           if ((i % 2 == 1) == odd_loads) expect_paired_slot(e, i, 1'b1, target[i]);
+        csn += 3;
       end
 
+    // rsp_pair_disable against loads, pops and rets with and without base rsp
+    learns.delete();
+    learns.push_back(learn_distance(rsp_store_block, 1, 0));
+    learns.push_back(learn_distance(rsp_store_block, 2, 2));
+    learns.push_back(learn_distance(rsp_late_block, 0, 0));
+    learns.push_back(learn_distance(rsp_late_block, 1, 2));
+    send_learns(learns);
+    learn_rsp_pairs(rsp_block);
+    idle(24);
+    send_fetch(12, rsp_block);
+    send_fetch(13, rsp_store_block);
+    send_fetch(14, rsp_late_block);
+    idle(3);
+    rsp_store_group = group_of(at(op_store(RSP, 32'h40, 8'hB4), 0), at(op_load(RSP, 32'h40, RDX), 1),
+                               at(op_load(RBP, 32'h300, RAX), 2), at(op_nop(), 3), at(op_nop(), 4), at(op_nop(), 5),
+                               13);
+    write_register(REG_CTRL, CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);
+    send_group(rsp_pair_group(12, 8'hB1), e);
+    expect_group(e, 6'b010101, 6'b001000, slot_pregs(0, 8'hB1, 0, 8'hB2, 0, 8'hB3), csn);
+    csn += 3;
+    send_group(rsp_store_group, e);
+    expect_group(e, 6'b000001, 6'b000100, slot_pregs(0, 8'hB4, 8'hB2, 0, 0, 0), csn);
+    csn += 1;
+
+    // the store with base rsp written while the bit was 1 pairs once it is 0
+    write_register(REG_CTRL, CTRL_ALL_STORES);
+    send_group(group_of(at(op_load(RSP, 32'h40, RAX), 0), at(op_load(RBP, 32'h300, RBX), 1), at(op_nop(), 2),
+                        at(op_nop(), 3), at(op_nop(), 4), at(op_nop(), 5), 14), e);
+    expect_group(e, 6'b000000, 6'b000011, slot_pregs(8'hB4, 8'hB2, 0, 0, 0, 0), csn);
+    send_group(rsp_pair_group(12, 8'hB5), e);
+    expect_group(e, 6'b010101, 6'b101010, slot_pregs(0, 8'hB5, 0, 8'hB6, 0, 8'hB7), csn);
+    csn += 3;
+    rsp_store_group.slot[0].data_preg = 8'hB8;
+    send_group(rsp_store_group, e);
+    expect_group(e, 6'b000001, 6'b000110, slot_pregs(0, 8'hB8, 8'hB6, 0, 0, 0), csn);
+    csn += 1;
+
+    // no load pairs with pair_enable 0
+    write_register(REG_CTRL, 32'h0000_000E);
+    send_group(rsp_pair_group(12, 8'hB9), e);
+    expect_group(e, 6'b010101, 6'b000000, '0, csn);
+    csn += 3;
+    write_register(REG_CTRL, CTRL_ALL_STORES);
+
     idle(8);
     read_register(REG_PAIRED, 32'(paired_expected));
     read_register(REG_GROUPS, groups_accepted);
@@ -1542,6 +1649,8 @@
     logic [11:0] unmapped [6] = '{12'h00C, 12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
     logic [11:0] unaligned [5] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h011};
     logic [11:0] counters [6] = '{REG_GROUPS, REG_PAIRED, REG_SYNCS, REG_REPLAYS, REG_VERDICTS, REG_DISPLACED};
+    logic [41:0] rsp_block = block_address(70, 1);
+    int csn = 0;
 
     power_on();
 
@@ -1565,7 +1674,8 @@
 
     // reserved bits read as zero
     write_register(REG_CTRL, 32'hFFFF_FFFF);
-    read_register(REG_CTRL, 32'h0000_000B);
+    // bit 2 now holds rsp_pair_disable
+    read_register(REG_CTRL, 32'h0000_000F);
     write_register(REG_THRESH, 32'hFFFF_FFFF);
     read_register(REG_THRESH, 32'h0000_0077);
 
@@ -1576,10 +1686,22 @@
     read_register(REG_THRESH, 32'h0000_0012);
     write_register(REG_THRESH, 32'h0000_0033, RESP_OKAY, 4'hE);
     read_register(REG_THRESH, 32'h0000_0012);
+    // bit 2 now holds rsp_pair_disable, set by the write of 0xFFFF_FFFF
     write_register(REG_CTRL, 32'h0000_0000, RESP_OKAY, 4'h2);
-    read_register(REG_CTRL, 32'h0000_000B);
+    read_register(REG_CTRL, 32'h0000_000F);
+    // bit 2 now holds rsp_pair_disable
     write_register(REG_CTRL, 32'h0000_0004, RESP_OKAY, 4'h1);
-    read_register(REG_CTRL, 32'h0000_0000);
+    read_register(REG_CTRL, 32'h0000_0004);
+    write_register(REG_CTRL, 32'h0000_0000, RESP_OKAY, 4'hE);
+    read_register(REG_CTRL, 32'h0000_0004);
+
+    // one bit at a time
+    for (int k = 0; k < 8; k++) begin
+      write_register(REG_CTRL, 32'd1 << k, RESP_OKAY, 4'h1);
+      read_register(REG_CTRL, (32'd1 << k) & 32'h0000_000F);
+    end
+    write_register(REG_CTRL, 32'h0000_00FB);
+    read_register(REG_CTRL, 32'h0000_000B);
 
     // read-only registers keep their values
     write_register(REG_INFO, 32'h0000_0000);
@@ -1588,6 +1710,8 @@
       write_register(counters[i], 32'h0000_1234);
       read_register(counters[i], 32'd0);
     end
+    write_register(REG_THRESH, 32'h0000_0004);
+    read_register(REG_CTRL, 32'h0000_000B);
 
     // channel order
     write_register(REG_THRESH, 32'h0000_0021, RESP_OKAY, 4'hF, 1, 3);
@@ -1697,6 +1821,28 @@
     read_register(REG_VERDICTS, 32'd3);
     read_register(REG_PAIRED, 32'd0);
     read_register(REG_DISPLACED, 32'd0);
+
+    // rsp_pair_disable set and cleared while a group is accepted at every edge
+    configure(CTRL_ALL_STORES);
+    learn_rsp_pairs(rsp_block);
+    idle(20);
+    send_fetch(9, rsp_block);
+    idle(3);
+    fork
+      write_register(REG_CTRL, CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);
+      groups_across_write(rsp_pair_group(9, 8'hC1), 6'b010101, 6'b101010, slot_pregs(0, 8'hC1, 0, 8'hC2, 0, 8'hC3),
+                          1'b0, csn);
+    join
+    read_register(REG_CTRL, 32'h0000_000F);
+    fork
+      write_register(REG_CTRL, CTRL_ALL_STORES, RESP_OKAY, 4'h1);
+      groups_across_write(rsp_pair_group(9, 8'hC4), 6'b010101, 6'b101010, slot_pregs(0, 8'hC4, 0, 8'hC5, 0, 8'hC6),
+                          1'b1, csn);
+    join
+    idle(8);
+    read_register(REG_GROUPS, groups_accepted);
+    read_register(REG_PAIRED, 32'(paired_expected));
+    read_register(REG_SYNCS, 32'd2);
   endtask
 
   // random traffic
@@ -1966,13 +2112,14 @@
     int unsigned first_group;
     int unsigned fall;
     logic [41:0] stale_block = block_address(90, 1);
+    logic [41:0] rsp_block = block_address(91, 1);
     logic [31:0] data;
     logic [1:0] resp;
     verdict_t learns [$];
 
     power_on();
     wait_clear();
-    configure(CTRL_ALL_STORES);
+    configure(CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);
     learns.push_back(learn_distance(stale_block, 2, 0));
     send_learns(learns);
     idle(20);
@@ -2023,7 +2170,7 @@
     read_register(REG_GROUPS, 32'd0, RESP_SLVERR);
     read_register(REG_VERDICTS, 32'd0, RESP_SLVERR);
     read_register(REG_DISPLACED, 32'd0, RESP_SLVERR);
-    read_register(REG_CTRL, CTRL_ALL_STORES);
+    read_register(REG_CTRL, CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);
     read_register(REG_THRESH, 32'h0000_0035);
     write_register(REG_THRESH, 32'h0000_0036);
     read_register(REG_INFO, INFO_VALUE);
@@ -2072,7 +2219,7 @@
     read_register(REG_GROUPS, groups_accepted - groups_before);
     read_register(REG_REPLAYS, 32'd1);
     read_register(REG_THRESH, 32'h0000_0036);
-    read_register(REG_CTRL, CTRL_ALL_STORES);
+    read_register(REG_CTRL, CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);
 
     // tables cleared
     send_fetch(5, stale_block);
@@ -2081,6 +2228,21 @@
     expect_pairing(e, 2, 1'b0, 8'h00);
     idle(8);
 
+    // rsp_pair_disable kept through the core reset
+    write_register(REG_THRESH, THRESH_RESET);
+    learn_rsp_pairs(rsp_block);
+    idle(20);
+    send_fetch(8, rsp_block);
+    idle(3);
+    send_group(rsp_pair_group(8, 8'hF8), e);
+    expect_group(e, 6'b010101, 6'b001000, slot_pregs(0, 8'hF8, 0, 8'hF9, 0, 8'hFA), -1);
+    write_register(REG_CTRL, CTRL_ALL_STORES);
+    send_group(rsp_pair_group(8, 8'hFB), e);
+    expect_group(e, 6'b010101, 6'b101010, slot_pregs(0, 8'hFB, 0, 8'hFC, 0, 8'hFD), -1);
+    write_register(REG_CTRL, CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);
+    write_register(REG_THRESH, 32'h0000_0036);
+    idle(8);
+
     // release on either phase of clk_axi, after the shortest reset
     for (int phase = 0; phase < 2; phase++) begin
       while (int'(axi_phase) != phase) step();
@@ -2124,9 +2286,16 @@
     logic [41:0] probe_block = block_address(95, 1);
     verdict_t learns [$];
     group_t probe;
+    int no_csn = -1;
 
     power_on();
     wait_clear();
+
+    // push and pop at the reset threshold, so that the pop pairs under either setting
+    learns.push_back(learn_site(probe_block, 9));
+    learns.push_back(learn_distance(probe_block, 10, 0));
+    send_learns(learns);
+    learns.delete();
     configure(CTRL_ALL_STORES, 32'h0000_0033);
     learns.push_back(learn_site(probe_block, 0));
     learns.push_back(learn_distance(probe_block, 1, 0));
@@ -2135,11 +2304,12 @@
 
     // probe under written settings
     probe = group_of(at(op_store(RBX, 8, 8'hF1), 0), at(op_load(RBX, 8, RAX), 1), at(op_store(RDI, 8, 8'hF2), 7),
-                     at(op_nop(), 8), op_empty(), op_empty(), 1);
+                     at(op_nop(), 8), at(op_push(8'hF3), 9), at(op_pop(RCX), 10), 1);
     send_fetch(1, probe_block);
     idle(3);
     send_group(probe, e);
     expect_pairing(e, 1, 1'b1, 8'hF1);
+    expect_pairing(e, 5, 1'b1, 8'hF3);
     expect_csn(e, 0, 0);
     expect_csn(e, 1, 1);
     expect_csn(e, 2, 1);
@@ -2155,7 +2325,7 @@
     // both responses waiting at the assertion
     axi_bready = 1'b0;
     axi_rready = 1'b0;
-    offer_write(REG_CTRL, 32'h0000_0003);
+    offer_write(REG_CTRL, 32'h0000_0007);
     offer_read(REG_THRESH);
     axi_wait(2);
     check("bvalid before axi reset", 32'd1, 32'(axi_bvalid));
@@ -2177,6 +2347,7 @@
         if (group_edge != edge_count) fail("probe refused in axi reset");
         expect_cand(edge_count, 2, edge_count <= axi_b_next);
         expect_pairing(edge_count, 1, edge_count <= axi_b_next, 8'hF1);
+        expect_pairing(edge_count, 5, edge_count > axi_b_next, 8'hF3);
         if (edge_count == axi_b - 1) begin
           check("axi_bvalid before edge b", 32'd1, 32'(axi_bvalid));
           check("axi_rvalid before edge b", 32'd1, 32'(axi_rvalid));
@@ -2206,6 +2377,7 @@
     check("site store is a candidate", 32'(6'(ov_csn[5:0] + 6'd1)), 32'(ov_csn[11:6]));
     check("store at position 7 is no candidate by default", 32'(ov_csn[17:12]), 32'(ov_csn[23:18]));
     check("ov_cand by default", 32'b0001, 32'(ov_cand[3:0]));
+    check("pop with base rsp paired by default", 32'd1, 32'(ov_paired[5]));
     idle(4);
 
     // transfers waiting at release, and no response left from before
@@ -2213,47 +2385,50 @@
     axi_arvalid = 1'b1;
     axi_awaddr = REG_CTRL;
     axi_awvalid = 1'b1;
-    axi_wdata = CTRL_ALL_STORES;
+    axi_wdata = CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE;
     axi_wstrb = 4'hF;
     axi_wvalid = 1'b1;
     axi_in_reset_check = 1'b0;
     axi_rst_n = 1'b1;
     found = 0;
-    begin
-      int unsigned last = axi_edge_count;
-      while (found < 3) begin
-        step();
-        if (axi_edge_count != last) begin
-          axi_edges[found] = edge_count;
-          found++;
-          last = axi_edge_count;
-          if (found == 2) begin
-            check("axi_bvalid as the axi reset ends", 32'd0, 32'(axi_bvalid));
-            check("axi_rvalid as the axi reset ends", 32'd0, 32'(axi_rvalid));
+    fork
+      groups_across_write(probe, '0, 6'b100000, slot_pregs(0, 0, 0, 0, 0, 8'hF3), 1'b0, no_csn);
+      begin
+        int unsigned last = axi_edge_count;
+        while (found < 3) begin
+          step();
+          if (axi_edge_count != last) begin
+            axi_edges[found] = edge_count;
+            found++;
+            last = axi_edge_count;
+            if (found == 2) begin
+              check("axi_bvalid as the axi reset ends", 32'd0, 32'(axi_bvalid));
+              check("axi_rvalid as the axi reset ends", 32'd0, 32'(axi_rvalid));
+            end
           end
+          if (ar_edge == edge_count) axi_arvalid = 1'b0;
+          if (aw_edge == edge_count) axi_awvalid = 1'b0;
+          if (w_edge == edge_count) axi_wvalid = 1'b0;
         end
-        if (ar_edge == edge_count) axi_arvalid = 1'b0;
-        if (aw_edge == edge_count) axi_awvalid = 1'b0;
-        if (w_edge == edge_count) axi_wvalid = 1'b0;
-      end
-    end
-    check("read address edge after axi reset", axi_edges[2], ar_edge);
-    check("write address edge after axi reset", axi_edges[2], aw_edge);
-    check("write data edge after axi reset", axi_edges[2], w_edge);
-    axi_arvalid = 1'b0;
-    axi_awvalid = 1'b0;
-    axi_wvalid = 1'b0;
-    while (r_edge <= ar_edge || b_edge <= aw_edge) begin
-      step();
-      if (edge_count > axi_edges[2] + 20) begin
-        fail("no response after axi reset");
-        break;
+        check("read address edge after axi reset", axi_edges[2], ar_edge);
+        check("write address edge after axi reset", axi_edges[2], aw_edge);
+        check("write data edge after axi reset", axi_edges[2], w_edge);
+        axi_arvalid = 1'b0;
+        axi_awvalid = 1'b0;
+        axi_wvalid = 1'b0;
+        while (r_edge <= ar_edge || b_edge <= aw_edge) begin
+          step();
+          if (edge_count > axi_edges[2] + 20) begin
+            fail("no response after axi reset");
+            break;
+          end
+        end
+        check("read data after axi reset", THRESH_RESET, r_data_seen);
+        check("read response after axi reset", 32'(RESP_OKAY), 32'(r_resp_seen));
+        check("write response after axi reset", 32'(RESP_OKAY), 32'(b_resp_seen));
       end
-    end
-    check("read data after axi reset", THRESH_RESET, r_data_seen);
-    check("read response after axi reset", 32'(RESP_OKAY), 32'(r_resp_seen));
-    check("write response after axi reset", 32'(RESP_OKAY), 32'(b_resp_seen));
-    read_register(REG_CTRL, CTRL_ALL_STORES);
+    join
+    read_register(REG_CTRL, CTRL_ALL_STORES | CTRL_RSP_PAIR_DISABLE);
 
     // counters kept their counts
     idle(8);
@@ -2265,6 +2440,7 @@
     idle(3);
     send_group(probe, e);
     expect_pairing(e, 1, 1'b1, 8'hF1);
+    expect_pairing(e, 5, 1'b0, 8'h00);
     idle(8);
   endtask
 
