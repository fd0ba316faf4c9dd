diff -ruN a/rtl/sca_regs.sv b/rtl/sca_regs.sv
--- a/rtl/sca_regs.sv
+++ b/rtl/sca_regs.sv
@@ -28,9 +28,14 @@
   localparam logic [31:0] ID_VALUE = {16'h5ca0, 8'h01, 8'(TRACKED_BEAMS)};
 
   // HCLK SIDE RESETS
+  // The AHB reset pin resets the slave's own state and outputs directly. The
+  // handshake takes it from one flop, hresetn_q, which also starts the clk
+  // side's copy, so that the clearing of the request toggle and that copy
+  // come from the same sample of the pin.
   logic core_running;
   logic core_down;
   logic ahb_reset;
+  logic hresetn_q;
   logic request_reset;
 
   sca_sync u_core_reset_sync (
@@ -39,15 +44,38 @@
     .q   (core_running)
   );
 
+  always_ff @(posedge hclk) begin
+    hresetn_q <= s_ahb_hresetn;
+  end
+
   assign core_down     = !core_running;
   assign ahb_reset     = !s_ahb_hresetn;
-  assign request_reset = ahb_reset || core_down;
+  assign request_reset = !hresetn_q || core_down;
+
+  // AHB RESET HISTORY
+  // reset_history[i] holds the AHB reset as hresetn_q showed it i + 1 edges
+  // before. An acknowledge that the core raised before the reset can still
+  // come out of the acknowledge synchronizer four edges after hresetn_q first
+  // shows the reset. The two flops behind the synchronizer are therefore
+  // cleared until four edges after the last edge at which hresetn_q shows the
+  // reset, and no access is issued before the fourth edge after it, so that a
+  // reset that hresetn_q shows on one edge only is covered too.
+  logic [2:0] reset_history;
+  logic       acknowledge_reset;
+  logic       issue_held;
+
+  always_ff @(posedge hclk) begin
+    reset_history <= {reset_history[1:0], !hresetn_q};
+  end
+
+  assign acknowledge_reset = core_down || !hresetn_q || reset_history != 3'b000;
+  assign issue_held        = !hresetn_q || reset_history[0] || reset_history[1];
 
   // ACKNOWLEDGE INTO HCLK
   // The two flops behind the synchronizer are cleared by the hclk copy of the
   // core reset, which arrives first, so the acknowledge toggle that a core
-  // reset clears is never taken for an answer. The AHB reset leaves them
-  // running on purpose, so that a stale acknowledge reads as busy.
+  // reset clears is never taken for an answer, and after the AHB reset as
+  // the reset history gives.
   logic acknowledge_toggle;
   logic acknowledge_synced;
   logic acknowledge_delayed;
@@ -60,7 +88,7 @@
   );
 
   always_ff @(posedge hclk) begin
-    if (core_down) begin
+    if (acknowledge_reset) begin
       acknowledge_delayed <= 1'b0;
       acknowledge_seen    <= 1'b0;
     end else begin
@@ -83,6 +111,7 @@
   bus_state_t  bus_state;
   bus_state_t  bus_next;
   logic        address_phase;
+  logic        address_taken;
   logic        handshake_idle;
   logic        request_toggle;
   logic        issue;
@@ -93,6 +122,10 @@
 
   assign address_phase  = s_ahb_hsel && s_ahb_hready && s_ahb_htrans[1];
   assign handshake_idle = acknowledge_seen == request_toggle;
+  // Only an address phase that the slave takes loads the hold registers, so
+  // one offered while the AHB reset is low leaves them as the core may still
+  // read them for an access issued before the reset.
+  assign address_taken  = address_phase && s_ahb_hresetn;
 
   always_comb begin
     bus_next = bus_state;
@@ -112,7 +145,7 @@
       HOLD: begin
         if (core_down) begin
           bus_next = ERROR_FIRST;
-        end else if (handshake_idle) begin
+        end else if (handshake_idle && !issue_held) begin
           bus_next = WAIT;
           issue    = 1'b1;
         end else begin
@@ -160,7 +193,7 @@
 
   // ACCESS HOLD REGISTERS
   always_ff @(posedge hclk) begin
-    if ((bus_state == IDLE || bus_state == ERROR_LAST) && address_phase) begin
+    if ((bus_state == IDLE || bus_state == ERROR_LAST) && address_taken) begin
       held_address <= s_ahb_haddr[11:2];
       held_write   <= s_ahb_hwrite;
     end
@@ -184,19 +217,14 @@
   assign s_ahb_hresp     = error_q && !ahb_reset;
 
   // CLK SIDE RESETS
-  // The fabric reset crosses from an hclk flop, not from the pin, so the
-  // crossing is bounded without the AHB input budget. The flop samples the
-  // reset on the same hclk edge that clears the request toggle, and the reset
-  // copy then passes two clk flops where the toggle passes four.
-  logic hresetn_q;
+  // The fabric reset crosses from hresetn_q, not from the pin, so the
+  // crossing is bounded without the AHB input budget. The request toggle is
+  // cleared at the edge after hresetn_q shows the reset, and the reset copy
+  // then passes two clk flops where the toggle passes four.
   logic ahb_running;
   logic ahb_down;
   logic serve_reset;
 
-  always_ff @(posedge hclk) begin
-    hresetn_q <= s_ahb_hresetn;
-  end
-
   sca_sync u_ahb_reset_sync (
     .clk (clk),
     .d   (hresetn_q),
