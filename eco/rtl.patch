Functional ECO 1: the core loads the configuration only on a request toggle seen after
its reset and asks the ring to send it again; the ring loads status only after the
hold-off that follows its reset. Applied by make eco1 to a copy of rtl/.

--- a/rtl/spu_ring.v
+++ b/rtl/spu_ring.v
@@ -93,6 +93,7 @@
     reg cfg_req_q;
     reg cfg_force_q;
     reg cfg_ack_q;
+    reg cfg_need_q;
     wire cfg_ack_sync;
     wire cfg_xfer_clk;
 
@@ -102,7 +103,16 @@
         .q   (cfg_ack_sync)
     );
 
-    wire cfg_start = (cfg_req_q == cfg_ack_sync) & ((cfg_xfer_q != cfg_ring_q) | cfg_force_q);
+    // Send again while the core asks for the configuration after its reset
+    wire cfg_need_sync;
+
+    spu_sync u_cfg_need_sync (
+        .clk (ring_clk),
+        .d   (cfg_need_q),
+        .q   (cfg_need_sync)
+    );
+
+    wire cfg_start = (cfg_req_q == cfg_ack_sync) & ((cfg_xfer_q != cfg_ring_q) | cfg_force_q | cfg_need_sync);
 
     always @(posedge ring_clk) begin
         if (ring_reset_q) begin
@@ -130,12 +140,12 @@
     end
 
     // Configuration capture, core side
-    // In reset the acknowledge is held opposite to the request, so the first cycle after
-    // reset captures the word. A reset of three ring cycles or more also holds the ring
-    // off meanwhile. After a shorter one, a transfer that starts just before the release
-    // is captured again on its own toggle, which the extra request flop never misses.
+    // The acknowledge follows the synchronized request in reset too, so a transfer
+    // seen in reset completes without a load. Loads wait for a toggle that the
+    // synchronizer shows after the reset has ended, and the need flag keeps the ring
+    // sending until one arrives.
     reg [1:0] cfg_core_q;
-    reg cfg_req_seen_q;
+    reg cfg_live_q;
     wire cfg_req_sync;
 
     spu_sync u_cfg_req_sync (
@@ -144,11 +154,11 @@
         .q   (cfg_req_sync)
     );
 
-    wire cfg_capture = (cfg_req_sync != cfg_ack_q) | (cfg_req_sync != cfg_req_seen_q);
+    wire cfg_capture = cfg_live_q & ~core_reset & (cfg_req_sync != cfg_ack_q);
 
     always @(posedge core_clk) begin
-        cfg_ack_q <= core_reset ? ~cfg_req_sync : cfg_req_sync;
-        cfg_req_seen_q <= cfg_req_sync;
+        cfg_ack_q <= cfg_req_sync;
+        cfg_live_q <= ~core_reset;
     end
 
     // Use a plain enable here, because a clock gate with an unknown enable would
@@ -156,12 +166,15 @@
     always @(posedge core_clk) begin
         if (core_reset) begin
             cfg_core_q <= 2'b01;
+            cfg_need_q <= 1'b1;
         end else if (cfg_capture) begin
             cfg_core_q <= cfg_xfer_q;
+            cfg_need_q <= 1'b0;
         end
     end
 
-    assign cfg_run = cfg_core_q[0];
+    // Hold descriptors until the configuration has crossed
+    assign cfg_run = cfg_core_q[0] & ~cfg_need_q;
     assign cfg_clear_errors = cfg_core_q[1];
 
     // Status request, core side
@@ -195,10 +208,14 @@
     end
 
     // Status capture, ring side
-    // Clear the acknowledge in reset instead of letting it follow the request. This
-    // gives the handshake a known state and leaves a transfer pending at release.
+    // Hold the acknowledge at 0 through the reset and the hold-off after it. This gives
+    // the handshake a known state, and a core toggle made just before the reset then
+    // settles before the ring looks again. The first edge after the hold-off takes the
+    // request into the acknowledge without a load, so the first word loaded is one that
+    // the core sent after the reset.
     wire st_req_sync;
     wire status_ring_clk;
+    reg st_live_q;
 
     spu_sync u_st_req_sync (
         .clk (ring_clk),
@@ -206,13 +223,14 @@
         .q   (st_req_sync)
     );
 
-    wire st_capture = ~ring_reset_q & (st_req_sync != st_ack_q);
+    wire st_capture = st_live_q & ring_live & (st_req_sync != st_ack_q);
 
     always @(posedge ring_clk) begin
-        if (ring_reset_q) begin
-            st_ack_q <= 1'b0;
-        end else begin
+        st_live_q <= ring_live;
+        if (ring_live) begin
             st_ack_q <= st_req_sync;
+        end else begin
+            st_ack_q <= 1'b0;
         end
     end
 
