--- a/rtl/acq_cfg_port.sv
+++ b/rtl/acq_cfg_port.sv
@@ -42,11 +42,16 @@
   logic        ack_sync;
   logic        hold_clk;
   logic        rdata_clk;
+  logic        cfg_tick;
 
   logic        request_sync;
   logic        ack_level;
   logic        settle_clk;
   logic [3:0]  settle_count;
+  logic        core_ready;
+  logic        settle_step;
+  logic        tick_sync;
+  logic        tick_seen;
   logic        access;
   logic        capture;
   logic        capture_clk;
@@ -123,6 +128,16 @@
     .q     (ack_sync)
   );
 
+  // clk_cfg edges for the core's start-up wait: a level that changes at every
+  // clk_cfg edge
+  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
+    if (!rst_cfg_n) begin
+      cfg_tick <= 1'b0;
+    end else begin
+      cfg_tick <= ~cfg_tick;
+    end
+  end
+
   // Core side of the handshake
   // The register file is accessed in the cycle after the capture, and the
   // acknowledge rises at its end.
@@ -133,28 +148,49 @@
     .q     (request_sync)
   );
 
-  // Start-up delay
-  // After a core reset we take no request for eight cycles. An acknowledge
-  // that was on its way when the reset began then reaches clk_cfg and drops
-  // the request level before we can see that level again and repeat the
-  // access. Eight cycles cover that trip while clk_cfg runs above 30 MHz. The
-  // gate closes at 8, so the count stops there.
+  // Start-up wait
+  // After a core reset we take no request for eight cycles and then for four
+  // clk_cfg edges, counted as changes of cfg_tick. An acknowledge that was on
+  // its way when the reset began has by then either been taken on the clk_cfg
+  // side, which drops the request level before we can see it again, or been
+  // lost, so a request level that is still 1 is an access that was never
+  // acknowledged, and making it on the reset values repeats nothing that the
+  // host has seen. The wait counts clk_cfg edges, so it holds at any clk_cfg
+  // up to half of clk_core, where each level of cfg_tick lasts two core
+  // cycles or more. Its synchronizer runs on the gated clock of the count,
+  // which refills it in the first eight cycles; the gate closes at 12, so the
+  // count stops there.
+  assign core_ready = settle_count[3] & settle_count[2];
+
   acq_clock_gate u_settle_gate (
     .clk     (clk),
-    .enable  (~settle_count[3]),
+    .enable  (~core_ready),
     .scan_en (scan_en),
     .gclk    (settle_clk)
   );
 
+  acq_sync u_tick_sync (
+    .clk   (settle_clk),
+    .rst_n (rst_n),
+    .d     (cfg_tick),
+    .q     (tick_sync)
+  );
+
+  // The step is added rather than used as an enable, so that the count's
+  // registers keep the form and names that they have in the routed block.
+  assign settle_step = ~settle_count[3] | (tick_sync ^ tick_seen);
+
   always_ff @(posedge settle_clk or negedge rst_n) begin
     if (!rst_n) begin
       settle_count <= 4'd0;
+      tick_seen    <= 1'b0;
     end else begin
-      settle_count <= settle_count + 4'd1;
+      settle_count <= settle_count + {3'd0, settle_step};
+      tick_seen    <= tick_sync;
     end
   end
 
-  assign capture = request_sync & ~ack_level & ~access & settle_count[3];
+  assign capture = request_sync & ~ack_level & ~access & core_ready;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
