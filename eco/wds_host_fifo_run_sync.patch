--- a/rtl/wds_host_fifo.sv
+++ b/rtl/wds_host_fifo.sv
@@ -59,6 +59,7 @@
   logic             ack;
   logic             ack_sync;
   logic             ack_seen;
+  logic             cleared;
   logic             push;
   logic             write;
   logic             full;
@@ -112,11 +113,24 @@
       end
     end else if (ack_sync && ack_seen) begin
       wr_req <= 1'b0;
-    end else if (!wr_run && !ack_sync && rd_ptr_sync != '0) begin
+    end else if (!wr_run && !ack_sync && (!cleared || rd_ptr_sync != '0)) begin
       wr_req <= 1'b1;
     end
   end
 
+  // The write side restarts only after an acknowledge of its own request
+  // since the host reset. An acknowledge left up by the power-up state, or
+  // by the last clear, can outlast a short host reset and hold the request
+  // down; the request is then raised once it has fallen, so the restart
+  // never follows a level that the power-up state decided.
+  always_ff @(posedge ck_wr) begin
+    if (!wr_rst_n) begin
+      cleared <= 1'b0;
+    end else if (wr_req && ack_sync && ack_seen) begin
+      cleared <= 1'b1;
+    end
+  end
+
   // The request falls one cycle after the pointer has cleared.
   always_ff @(posedge ck_wr) begin
     ack_seen <= ack_sync;
@@ -126,7 +140,7 @@
   // step once just ahead of its clear, so the copy may pass through 0 early,
   // but it reads 0 long before the acknowledge has made its round trip.
   always_ff @(posedge ck_wr) begin
-    wr_run <= wr_rst_n & ~wr_req & ~ack_sync & (wr_run | (rd_ptr_sync == '0));
+    wr_run <= wr_rst_n & ~wr_req & ~ack_sync & (wr_run | (cleared & (rd_ptr_sync == '0)));
   end
 
   // write pointer, frozen by the reset and cleared under the acknowledge
@@ -197,24 +211,40 @@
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
