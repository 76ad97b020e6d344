--- a/rtl/wds_host_fifo.sv
+++ b/rtl/wds_host_fifo.sv
@@ -18,6 +18,7 @@
 
   // core side
   input  logic                 ck_core,
+  input  logic                 core_rst_n,
   input  logic                 pop,
   output logic                 head_vld,
   output logic [1:0]           head_sid,
@@ -201,8 +202,15 @@
   // until the write pointer copy reads its cleared value. The pointer has
   // stood still since the request rose and clears to 0 by dropping bits
   // only, so the copy reads 0 once every bit of the clear has crossed.
+  // The acknowledge rises only while the synchronized core reset is
+  // released. Power-up asserts that reset for more than two edges, which
+  // flushes any request pulse that the unknown start left in the request
+  // synchronizer, so no acknowledge answers a request that the write side
+  // never made. A core reset in mid-traffic only delays the rise and lets
+  // a raised acknowledge fall as it would without the reset, so the
+  // handshake keeps its order.
   always_ff @(posedge ck_core) begin
-    ack <= req_sync | (ack & (wr_ptr_sync != '0));
+    ack <= (core_rst_n & req_sync) | (ack & (req_sync | (wr_ptr_sync != '0)));
   end
 
   // head
--- a/rtl/wds_pc.sv
+++ b/rtl/wds_pc.sv
@@ -119,6 +119,7 @@
     .hw_par   (hw_par),
     .scan_en  (scan_en),
     .ck_core  (ck_core),
+    .core_rst_n(rst_n),
     .pop      (pop),
     .head_vld (head_vld),
     .head_sid (head_sid),
