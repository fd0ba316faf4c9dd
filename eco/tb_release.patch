diff -ruN a/tb/sca_regs_checks.sv b/tb/sca_regs_checks.sv
--- a/tb/sca_regs_checks.sv
+++ b/tb/sca_regs_checks.sv
@@ -2,6 +2,7 @@
   input logic       hclk,
   input logic       clk,
   input logic       s_ahb_hresetn,
+  input logic       hresetn_q,
   input logic       issue,
   input logic       request_reset,
   input logic       serve,
@@ -44,6 +45,47 @@
     if (late_sample && late_samples == 0)
       $error("no fall of s_ahb_hresetn came within %0.2f ns of an hclk edge for +late_reset_sample", LATE_WINDOW);
 
+  // LATE REQUEST SAMPLE
+  // Where hresetn_q shows the reset on one hclk edge only, the request toggle is cleared for the last time on the
+  // edge at which hresetn_q rises, and that edge also releases the clk copy of the reset. With +late_reset_sample the
+  // first flop of the request synchronizer keeps its old value over the first clk edge after the rise, as if it took
+  // the cleared toggle one clk edge after the copy.
+  int reset_edges = 0;
+  int late_requests = 0;
+  realtime clk_time = 0.0;
+  realtime clk_period = 0.0;
+  logic request_old;
+  realtime request_edge;
+
+  always @(posedge clk) begin
+    clk_period = $realtime - clk_time;
+    clk_time = $realtime;
+  end
+
+  always @(negedge hresetn_q)
+    reset_edges = 0;
+
+  always @(posedge hclk)
+    if (hresetn_q === 1'b0)
+      reset_edges++;
+
+  always @(posedge hresetn_q)
+    if (late_sample && reset_edges == 1) begin
+      request_old = sca_regs.u_request_sync.meta_q;
+      force sca_regs.u_request_sync.meta_q = request_old;
+      @(posedge clk);
+      request_edge = $realtime;
+      #(clk_period / 8.0);
+      release sca_regs.u_request_sync.meta_q;
+      late_requests++;
+      $display("NOTE u_request_sync.meta_q held at %b over the clk edge at %t, after a reset on one edge of hresetn_q",
+               request_old, request_edge);
+    end
+
+  final
+    if (late_sample && late_requests == 0)
+      $error("no reset on one edge of hresetn_q released the request synchronizer for +late_reset_sample");
+
   // SERVES
   // The core serves every access that the slave issues at most once, with the register and direction that the slave
   // held when it issued it. An access caught by a reset can also be lost.
@@ -80,6 +122,7 @@
   .hclk          (hclk),
   .clk           (clk),
   .s_ahb_hresetn (s_ahb_hresetn),
+  .hresetn_q     (hresetn_q),
   .issue         (issue),
   .request_reset (request_reset),
   .serve         (serve),
diff -ruN a/tb/sca_tb.sv b/tb/sca_tb.sv
--- a/tb/sca_tb.sv
+++ b/tb/sca_tb.sv
@@ -1579,11 +1579,14 @@
   // of 1 to STATUS, and an SRS beat sets TLAST_ERR again behind it. The write is the first access after another reset,
   // because the request toggle is set after an odd count of accesses and only then does the reset move it. TLAST_ERR
   // must still be set after the release.
-  task automatic fabric_reset_idle_round(int low_edges);
+  // With quiet_edges above 0 the bus stays idle on that many hclk edges after the release. A replay of the STATUS write
+  // shows in STATUS only while the hold registers still hold it, and an access on the first edge reloads them.
+  task automatic fabric_reset_idle_round(int low_edges, int quiet_edges);
     logic [1023:0] beats;
     ahb_response_t response;
     logic [31:0] data;
-    string what = $sformatf("idle fabric reset low on %0d edges after a STATUS write", low_edges);
+    string what = $sformatf("idle fabric reset low on %0d edges after a STATUS write, bus idle on %0d edges after it",
+                            low_edges, quiet_edges);
     for (int k = 0; k < 32; k++)
       beats[32*k +: 32] = $urandom;
     ahb_acquire();
@@ -1592,7 +1595,16 @@
     send_vector(5'd3, 8'h04, beats);
     drain(20);
     fabric_reset_pulse(FALL_BEFORE_EDGE, low_edges);
-    first_access(1'b0, STATUS_ADDRESS, '0, what, response, data);
+    if (quiet_edges == 0)
+      first_access(1'b0, STATUS_ADDRESS, '0, what, response, data);
+    else begin
+      repeat (quiet_edges)
+        @(posedge hclk);
+      #(hclk_skew);
+      ahb_single(1'b0, STATUS_ADDRESS, '0, 1'b1, response, data);
+      if (response != AHB_OKAY)
+        fail($sformatf("%s: read of %h ends %s", what, STATUS_ADDRESS, response_text(response)));
+    end
     if (response == AHB_OKAY && data !== (INIT_DONE | TLAST_ERROR))
       fail($sformatf("%s: STATUS reads %h, expected %h", what, data, INIT_DONE | TLAST_ERROR));
     ahb_release();
@@ -1691,8 +1703,9 @@
     join
 
     // rounds behind the case
-    fabric_reset_idle_round(3);
-    fabric_reset_idle_round(2);
+    fabric_reset_idle_round(3, 0);
+    fabric_reset_idle_round(2, 0);
+    fabric_reset_idle_round(2, 3);
     fabric_reset_offer_round(1'b1, 3);
     fabric_reset_offer_round(1'b0, 3);
     fabric_reset_offer_round(1'b1, 2);
