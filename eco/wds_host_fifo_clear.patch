--- a/rtl/wds_host_fifo.sv
+++ b/rtl/wds_host_fifo.sv
@@ -98,6 +98,10 @@
   // because a request pulse that the core saw late would clear the pointers
   // again after the FIFO had restarted. The if form lets simulation leave an
   // unknown power-up state during the reset.
+  // A stopped write side with no clear under way asks for one more whenever
+  // the read pointer copy is not 0. After power-up an acknowledge left up by
+  // the unknown start can outlast a short host reset and swallow its
+  // request, and the read pointer would then never be cleared.
   always_ff @(posedge ck_wr) begin
     if (!wr_rst_n) begin
       if (ack_sync && !wr_req) begin
@@ -107,18 +111,21 @@
       end
     end else if (ack_sync && ack_seen) begin
       wr_req <= 1'b0;
+    end else if (!wr_run && !ack_sync && rd_ptr_sync != '0) begin
+      wr_req <= 1'b1;
     end
   end
 
-  // The request falls one cycle after the pointer has cleared, and the core
-  // waits a cycle more for its acknowledge to fall, so the cleared pointer
-  // is through its synchronizer before the core compares it again.
+  // The request falls one cycle after the pointer has cleared.
   always_ff @(posedge ck_wr) begin
     ack_seen <= ack_sync;
   end
 
+  // Writes restart only once the read pointer copy reads 0. The pointer can
+  // step once just ahead of its clear, so the copy may pass through 0 early,
+  // but it reads 0 long before the acknowledge has made its round trip.
   always_ff @(posedge ck_wr) begin
-    wr_run <= wr_rst_n & ~wr_req & ~ack_sync;
+    wr_run <= wr_rst_n & ~wr_req & ~ack_sync & (wr_run | (rd_ptr_sync == '0));
   end
 
   // write pointer, frozen by the reset and cleared under the acknowledge
@@ -190,8 +197,12 @@
   );
 
   // clear acknowledge
+  // The acknowledge, and with it head_vld, stays up after the request falls
+  // until the write pointer copy reads its cleared value. The pointer has
+  // stood still since the request rose and clears to 0 by dropping bits
+  // only, so the copy reads 0 once every bit of the clear has crossed.
   always_ff @(posedge ck_core) begin
-    ack <= req_sync;
+    ack <= req_sync | (ack & (wr_ptr_sync != '0));
   end
 
   // head
