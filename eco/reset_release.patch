diff -ruN a/rtl/sca_regs.sv b/rtl/sca_regs.sv
--- a/rtl/sca_regs.sv
+++ b/rtl/sca_regs.sv
@@ -221,9 +221,11 @@
   // crossing is bounded without the AHB input budget. The request toggle is
   // cleared at the edge after hresetn_q shows the reset, and the reset copy
   // then passes two clk flops where the toggle passes four.
-  logic ahb_running;
-  logic ahb_down;
-  logic serve_reset;
+  logic       ahb_running;
+  logic       ahb_down;
+  logic [1:0] ahb_release;
+  logic       request_clear;
+  logic       serve_reset;
 
   sca_sync u_ahb_reset_sync (
     .clk (clk),
@@ -231,12 +233,23 @@
     .q   (ahb_running)
   );
 
-  assign ahb_down    = !ahb_running;
-  assign serve_reset = rst || ahb_down;
+  always_ff @(posedge clk) begin
+    ahb_release <= {ahb_release[0], ahb_running};
+  end
+
+  // The last clearing of the request toggle leaves hclk on the edge at which
+  // hresetn_q rises, together with the release of the copy. The toggle can be
+  // taken a clk edge after the copy and resolve an edge late, so the two
+  // flops behind the request synchronizer are released two edges after the
+  // copy.
+  assign ahb_down      = !ahb_running;
+  assign request_clear = ahb_down || ahb_release != 2'b11;
+  assign serve_reset   = rst || ahb_down;
 
   // REQUEST INTO CLK
   // The two flops behind the synchronizer are cleared by the clk copy of the
-  // AHB reset, which arrives before the request toggle that this reset clears.
+  // AHB reset, which arrives before the request toggle that this reset clears
+  // and is released after it.
   logic request_synced;
   logic request_delayed;
   logic request_seen;
@@ -250,7 +263,7 @@
   );
 
   always_ff @(posedge clk) begin
-    if (ahb_down) begin
+    if (request_clear) begin
       request_delayed <= 1'b0;
       request_seen    <= 1'b0;
     end else begin
