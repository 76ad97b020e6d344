--- a/rtl/wds_host_fifo.sv
+++ b/rtl/wds_host_fifo.sv
@@ -197,24 +197,40 @@
     .q (wr_ptr_sync)
   );
 
+  // The write side's run flag, seen through a synchronizer that the host
+  // reset flushes: wr_run is 0 from the first ck_wr edge of a host reset
+  // until that side has finished its clear, and it rises only with both
+  // pointers cleared. The head stays closed until the copy reads 1, so
+  // neither the unknown power-up state of the core side nor an
+  // acknowledge that falls without a request of the write side behind it
+  // can open the head over an entry that was never written.
+  logic run_sync;
+
+  wds_sync2 #(.WIDTH(1)) u_run_sync (
+    .ck(ck_core),
+    .d (wr_run),
+    .q (run_sync)
+  );
+
   // clear acknowledge
-  // The acknowledge, and with it head_vld, stays up after the request falls
-  // until the write pointer copy reads its cleared value. The pointer has
-  // stood still since the request rose and clears to 0 by dropping bits
-  // only, so the copy reads 0 once every bit of the clear has crossed.
-  // The acknowledge rises only while the synchronized core reset is
-  // released. Power-up asserts that reset for more than two edges, which
-  // flushes any request pulse that the unknown start left in the request
-  // synchronizer, so no acknowledge answers a request that the write side
-  // never made. A core reset in mid-traffic only delays the rise and lets
-  // a raised acknowledge fall as it would without the reset, so the
-  // handshake keeps its order.
+  // The acknowledge follows the request and rises only while the
+  // synchronized core reset is released. Power-up asserts that reset for
+  // more than two edges, which flushes any request pulse that the unknown
+  // start left in the request synchronizer, so no acknowledge answers a
+  // request that the write side never made. A core reset in mid-traffic
+  // only delays the rise and lets a raised acknowledge fall with the
+  // request, so the handshake keeps its order. The acknowledge no longer
+  // waits for the write pointer copy to read 0: the head waits for the run
+  // flag instead, which the write side raises only after the acknowledge
+  // has fallen, at least five ck_core edges after the pointer was cleared.
+  // The acknowledge thus depends on no pointer bit, whose power-up value
+  // is unknown until the first clear.
   always_ff @(posedge ck_core) begin
-    ack <= (core_rst_n & req_sync) | (ack & (req_sync | (wr_ptr_sync != '0)));
+    ack <= req_sync & (core_rst_n | ack);
   end
 
   // head
-  assign head_vld = ~req_sync & ~ack & (rd_ptr != wr_ptr_sync);
+  assign head_vld = run_sync & ~req_sync & ~ack & (rd_ptr != wr_ptr_sync);
 
   // read pointer
   always_ff @(posedge ck_core) begin
