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
