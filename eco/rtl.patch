diff -ru a/rtl/mdc_trk.sv b/rtl/mdc_trk.sv
--- a/rtl/mdc_trk.sv
+++ b/rtl/mdc_trk.sv
@@ -261,6 +261,7 @@
   logic [3:0] w_state [2];
   logic [1:0] w_has_data;
   logic [26:0] w_line [2];
+  logic [1:0] w_way [2];
   logic [511:0] w_data [2];
   logic [63:0] w_par [2];
   logic [63:0] w_pword [2];
@@ -371,7 +372,7 @@
   logic lk_pool_free;
   logic [PW-1:0] lk_pool_index;
   logic lk_wb_line;
-  logic lk_wb_set;
+  logic [3:0] lk_locked;
   logic [DEPTH-1:0] lk_pre_q;
   logic lk_alloc_ok_q;
   logic [3:0] lk_reserved_q;
@@ -434,7 +435,17 @@
 
   assign lk_match = first(lk_hit_entry);
   assign lk_wb_line = (w_valid[0] & (w_line[0] == lk_line[29:3])) | (w_valid[1] & (w_line[1] == lk_line[29:3]));
-  assign lk_wb_set = (w_valid[0] & (w_line[0][5:0] == lk_line[8:3])) | (w_valid[1] & (w_line[1][5:0] == lk_line[8:3]));
+
+  // A way whose line waits in the writeback buffer is locked: victim select
+  // skips it as it skips a reserved way.
+  always_comb begin
+    lk_locked = 4'b0000;
+    for (int n = 0; n < 2; n++) begin
+      if (w_valid[n] && (w_line[n][5:0] == lk_line[8:3])) begin
+        lk_locked[w_way[n]] = 1'b1;
+      end
+    end
+  end
 
   always_ff @(posedge gclk_req) begin
     if (rst_clk) begin
@@ -450,8 +461,8 @@
       pend_entry <= lk_entry_q;
       pend_pool <= lk_pool_q;
       lk_pre_q <= lk_hit_entry & lk_room & ~(lk_same_read & {DEPTH{lk_write}}) & {DEPTH{!lk_write | lk_pool_free}};
-      lk_alloc_ok_q <= !lk_match[IW] & lk_free[IW] & !lk_wb_line & !lk_wb_set & (!lk_write | lk_pool_free);
-      lk_reserved_q <= lk_set_ways;
+      lk_alloc_ok_q <= !lk_match[IW] & lk_free[IW] & !lk_wb_line & (!lk_write | lk_pool_free);
+      lk_reserved_q <= lk_set_ways | lk_locked;
       lk_entry_q <= lk_match[IW] ? lk_match[IW-1:0] : lk_free[IW-1:0];
       lk_pool_q <= lk_pool_index;
     end
@@ -1458,6 +1469,7 @@
   always_ff @(posedge gclk_trk) begin
     if (wb_alloc) begin
       w_line[wb_alloc_slot] <= l1_op_victim_line;
+      w_way[wb_alloc_slot] <= t_way;
     end
     // A capture goes to a slot that is not fetching, so the two never meet
     // in one slot.
