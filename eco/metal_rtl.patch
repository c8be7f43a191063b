diff -ruN a/rtl/mdc.sv b/rtl/mdc.sv
--- a/rtl/mdc.sv
+++ b/rtl/mdc.sv
@@ -84,6 +84,7 @@
   logic ctrl_parity;
   logic ctrl_scrub;
   logic ctrl_gate;
+  logic ctrl_lock;
   logic [15:0] scrub_interval;
   logic scrub_ptr_wr;
   logic [8:0] scrub_ptr_wdata;
@@ -451,6 +452,7 @@
     .gclk_req(gclk_req),
     .gclk_trk(gclk_trk),
     .rst_clk(rst_clk),
+    .ctrl_lock(ctrl_lock),
     .lk_line(lk_line),
     .lk_write(lk_write),
     .lk_attach_ok(lk_attach_ok),
@@ -722,6 +724,7 @@
     .ctrl_parity(ctrl_parity),
     .ctrl_scrub(ctrl_scrub),
     .ctrl_gate(ctrl_gate),
+    .ctrl_lock(ctrl_lock),
     .scrub_interval(scrub_interval),
     .scrub_ptr_wr(scrub_ptr_wr),
     .scrub_ptr_wdata(scrub_ptr_wdata),
diff -ruN a/rtl/mdc_reg.sv b/rtl/mdc_reg.sv
--- a/rtl/mdc_reg.sv
+++ b/rtl/mdc_reg.sv
@@ -21,6 +21,7 @@
   output logic ctrl_parity,
   output logic ctrl_scrub,
   output logic ctrl_gate,
+  output logic ctrl_lock,
   output logic [15:0] scrub_interval,
   output logic scrub_ptr_wr,
   output logic [8:0] scrub_ptr_wdata,
@@ -47,7 +48,7 @@
   input logic [1:0] cnt_addr
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D44_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h4D44_4302;
   localparam int COUNTERS = 11;
 
   localparam logic [5:0] ADDR_ID = 6'h00;
@@ -140,7 +141,7 @@
   assign counter_write = write_access & (access_addr[5:4] == 2'b01);
   assign counter_index = access_addr[3:0];
 
-  logic [3:0] ctrl;
+  logic [4:0] ctrl;
   logic [15:0] interval;
   logic flush_busy_last;
   logic flush_done;
@@ -154,11 +155,12 @@
   assign ctrl_parity = ctrl[1];
   assign ctrl_scrub = ctrl[2];
   assign ctrl_gate = ctrl[3];
+  assign ctrl_lock = ctrl[4];
   assign scrub_interval = (interval[15:4] == 12'd0) ? 16'd16 : interval;
 
   always_ff @(posedge clk) begin
     if (rst_clk) begin
-      ctrl <= 4'hF;
+      ctrl <= 5'h1F;
       interval <= 16'd1024;
       scrub_ptr_wr <= 1'b0;
       scrub_ptr_second <= 1'b0;
@@ -193,7 +195,7 @@
       if (write_access) begin
         case (access_addr)
           ADDR_CTRL: begin
-            ctrl <= access_wdata[3:0];
+            ctrl <= access_wdata[4:0];
           end
           ADDR_COMMAND: begin
             if (access_wdata[0] && !flush_busy) begin
@@ -272,7 +274,7 @@
     read_value = 32'd0;
     case (access_addr)
       ADDR_ID: read_value = BLOCK_ID;
-      ADDR_CTRL: read_value = {28'd0, ctrl};
+      ADDR_CTRL: read_value = {27'd0, ctrl};
       ADDR_STATUS: read_value = {29'd0, quiet, flush_done, flush_busy};
       ADDR_SCRUB_INTERVAL: read_value = {16'd0, interval};
       ADDR_SCRUB_PTR: read_value = {23'd0, scrub_ptr};
diff -ruN a/rtl/mdc_trk.sv b/rtl/mdc_trk.sv
--- a/rtl/mdc_trk.sv
+++ b/rtl/mdc_trk.sv
@@ -19,6 +19,7 @@
   input logic gclk_req,
   input logic gclk_trk,
   input logic rst_clk,
+  input logic ctrl_lock,
 
   // lookup from the L1 head (cycle 1), answered in the tag stage (cycle 2)
   input logic [29:0] lk_line,
@@ -373,6 +374,8 @@
   logic [PW-1:0] lk_pool_index;
   logic lk_wb_line;
   logic [3:0] lk_locked;
+  logic lk_wb_set;
+  logic lk_lock_q;
   logic [DEPTH-1:0] lk_pre_q;
   logic lk_alloc_ok_q;
   logic [3:0] lk_reserved_q;
@@ -447,6 +450,15 @@
     end
   end
 
+  // With CTRL.lock at 0 a set match with the buffer stalls the allocation as in
+  // the base revision. The bit is staged on clk beside the lookup, which the
+  // 8-cycle settle time of a CTRL write allows.
+  assign lk_wb_set = (w_valid[0] & (w_line[0][5:0] == lk_line[8:3])) | (w_valid[1] & (w_line[1][5:0] == lk_line[8:3]));
+
+  always_ff @(posedge clk) begin
+    lk_lock_q <= ctrl_lock;
+  end
+
   always_ff @(posedge gclk_req) begin
     if (rst_clk) begin
       lk_pre_q <= '0;
@@ -461,7 +473,7 @@
       pend_entry <= lk_entry_q;
       pend_pool <= lk_pool_q;
       lk_pre_q <= lk_hit_entry & lk_room & ~(lk_same_read & {DEPTH{lk_write}}) & {DEPTH{!lk_write | lk_pool_free}};
-      lk_alloc_ok_q <= !lk_match[IW] & lk_free[IW] & !lk_wb_line & (!lk_write | lk_pool_free);
+      lk_alloc_ok_q <= !lk_match[IW] & lk_free[IW] & !lk_wb_line & (!lk_write | lk_pool_free) & (lk_lock_q | !lk_wb_set);
       lk_reserved_q <= lk_set_ways | lk_locked;
       lk_entry_q <= lk_match[IW] ? lk_match[IW-1:0] : lk_free[IW-1:0];
       lk_pool_q <= lk_pool_index;
