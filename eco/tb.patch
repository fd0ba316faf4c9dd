diff -ruN a/tb/sca_regs_checks.sv b/tb/sca_regs_checks.sv
--- a/tb/sca_regs_checks.sv
+++ b/tb/sca_regs_checks.sv
@@ -0,0 +1,88 @@
+module sca_regs_checks (
+  input logic       hclk,
+  input logic       clk,
+  input logic       s_ahb_hresetn,
+  input logic       issue,
+  input logic       request_reset,
+  input logic       serve,
+  input logic [9:0] held_address,
+  input logic       held_write
+);
+
+  // LATE RESET SAMPLE
+  // The pin is asynchronous, so a fall just ahead of an hclk edge can reach hresetn_q one edge after the other flops
+  // that sample it. With +late_reset_sample every fall within LATE_WINDOW of the next edge is taken so: hresetn_q is
+  // held at 1 over that edge and keeps the value until the next edge samples the pin.
+  localparam real LATE_WINDOW = 0.1;       // ns
+
+  bit late_sample = 1'b0;
+  int late_samples = 0;
+  realtime edge_time = 0.0;
+  realtime edge_period = 0.0;
+  realtime held_edge;
+
+  initial
+    late_sample = $test$plusargs("late_reset_sample");
+
+  always @(posedge hclk) begin
+    edge_period = $realtime - edge_time;
+    edge_time = $realtime;
+  end
+
+  always @(negedge s_ahb_hresetn)
+    if (late_sample && edge_period > 0.0 && edge_time + edge_period - $realtime < LATE_WINDOW) begin
+      force sca_regs.hresetn_q = 1'b1;
+      @(posedge hclk);
+      held_edge = $realtime;
+      #(edge_period / 8.0);
+      release sca_regs.hresetn_q;
+      late_samples++;
+      $display("NOTE hresetn_q held at 1 over the hclk edge at %t, after a fall of s_ahb_hresetn", held_edge);
+    end
+
+  final
+    if (late_sample && late_samples == 0)
+      $error("no fall of s_ahb_hresetn came within %0.2f ns of an hclk edge for +late_reset_sample", LATE_WINDOW);
+
+  // SERVES
+  // The core serves every access that the slave issues at most once, with the register and direction that the slave
+  // held when it issued it. An access caught by a reset can also be lost.
+  bit pending = 1'b0;
+  logic [9:0] pending_address;
+  logic pending_write;
+
+  function automatic string access_text(logic write, logic [9:0] address);
+    if (write)
+      return $sformatf("write of %h", {address, 2'b00});
+    return $sformatf("read of %h", {address, 2'b00});
+  endfunction
+
+  always @(posedge hclk)
+    if (issue === 1'b1 && request_reset === 1'b0) begin
+      pending = 1'b1;
+      pending_address = held_address;
+      pending_write = held_write;
+    end
+
+  always @(posedge clk)
+    if (serve === 1'b1) begin
+      if (!pending)
+        $error("core serves a %s with no access issued since its last serve", access_text(held_write, held_address));
+      else if (held_address !== pending_address || held_write !== pending_write)
+        $error("core serves a %s for an issued %s", access_text(held_write, held_address),
+               access_text(pending_write, pending_address));
+      pending = 1'b0;
+    end
+
+endmodule
+
+bind sca_regs sca_regs_checks u_checks (
+  .hclk          (hclk),
+  .clk           (clk),
+  .s_ahb_hresetn (s_ahb_hresetn),
+  .issue         (issue),
+  .request_reset (request_reset),
+  .serve         (serve),
+  .held_address  (held_address),
+  .held_write    (held_write)
+);
diff -ruN a/tb/sca_tb.sv b/tb/sca_tb.sv
--- a/tb/sca_tb.sv
+++ b/tb/sca_tb.sv
@@ -19,6 +19,9 @@
   localparam int READOUT_LAG = 8;          // vectors accepted before a request that its result may still miss
   localparam int READOUT_WAIT_LIMIT = 416; // cycles from a taken request to its first result beat, 104 frames
   localparam int MAX_ERRORS = 20;
+  localparam int FIRST_ACCESS_LEAST = 8;   // hclk cycles of the first access after s_ahb_hresetn
+  localparam int FIRST_ACCESS_MOST = 10;
+  localparam real FALL_BEFORE_EDGE = 0.05; // ns from a fall of s_ahb_hresetn to the hclk edge that samples it
 
   typedef string words_t[$];
 
@@ -1172,7 +1175,7 @@
     access_time = $realtime - start;
     ahb_release();
     $display("NOTE %s: AHB read of ID takes %0d hclk cycles from its address phase", test_name,
-             int'(access_time / hclk_period + 0.5) - 1);
+             int'(access_time / hclk_period) - 1);
     if (response != AHB_OKAY || data !== ID_VALUE)
       fail($sformatf("ID reads %h with %s, expected %h", data, response_text(response), ID_VALUE));
   endtask
@@ -1437,6 +1440,48 @@
     wait (case_done);
   endtask
 
+  // FIRST ACCESS AFTER A FABRIC RESET
+  // Called one skew after the release of s_ahb_hresetn, so that the address phase meets the first hclk edge at which
+  // the pin is high.
+  int first_access_least = -1;
+  int first_access_most = -1;
+  int first_access_count = 0;
+
+  task automatic first_access(input bit write, input logic [11:0] address, input logic [31:0] value, input string what,
+                              output ahb_response_t response, output logic [31:0] data);
+    realtime start = $realtime;
+    string access = $sformatf("read of %h", address);
+    int cycles;
+    if (write)
+      access = $sformatf("write of %h to %h", value, address);
+    ahb_single(write, address, value, 1'b1, response, data);
+    cycles = int'(($realtime - start) / hclk_period) - 1;
+    if (response != AHB_OKAY) begin
+      fail($sformatf("%s: %s in the first cycle after fabric reset ends %s", what, access, response_text(response)));
+      return;
+    end
+    if (cycles < FIRST_ACCESS_LEAST || cycles > FIRST_ACCESS_MOST)
+      fail($sformatf("%s: %s in the first cycle after fabric reset takes %0d hclk cycles, expected %0d to %0d", what,
+                     access, cycles, FIRST_ACCESS_LEAST, FIRST_ACCESS_MOST));
+    if (first_access_least < 0 || cycles < first_access_least)
+      first_access_least = cycles;
+    if (cycles > first_access_most)
+      first_access_most = cycles;
+    first_access_count++;
+  endtask
+
+  // s_ahb_hresetn falls before_edge ns ahead of an hclk edge and is sampled low on low_edges edges. The task returns
+  // with the release, one skew after the last of them.
+  task automatic fabric_reset_pulse(real before_edge, int low_edges);
+    @(posedge hclk);
+    #(hclk_period - before_edge);
+    s_ahb_hresetn = 1'b0;
+    repeat (low_edges)
+      @(posedge hclk);
+    #(hclk_skew);
+    s_ahb_hresetn = 1'b1;
+  endtask
+
   // The offset of s_ahb_hresetn counts hclk periods from the start of the data phase. A negative offset asserts it
   // while the address phase is driven, so that the transfer is sampled in reset.
   task automatic fabric_reset_round(real offset, int low_cycles, bit write_in_flight, logic [31:0] in_flight_value,
@@ -1469,12 +1514,10 @@
     #(hclk_skew);
     s_ahb_hresetn = 1'b1;
     if (write_first) begin
-      ahb_single(1'b1, CTRL_ADDRESS, first_value, 1'b1, response, data);
-      if (response != AHB_OKAY)
-        fail($sformatf("%s: write in the first cycle after fabric reset ends %s", what, response_text(response)));
+      first_access(1'b1, CTRL_ADDRESS, first_value, what, response, data);
       ahb_single(1'b0, CTRL_ADDRESS, '0, 1'b0, response, data);
     end else
-      ahb_single(1'b0, CTRL_ADDRESS, '0, 1'b1, response, data);
+      first_access(1'b0, CTRL_ADDRESS, '0, what, response, data);
     if (response != AHB_OKAY || data !== expected_ctrl)
       fail($sformatf("%s: CTRL reads %h with %s after fabric reset, expected %h", what, data, response_text(response), expected_ctrl));
     ahb_single(1'b0, ID_ADDRESS, '0, 1'b0, response, data);
@@ -1483,8 +1526,143 @@
     ahb_release();
   endtask
 
+  // The CTRL write has its address phase at edge a, and s_ahb_hresetn falls fall_offset ns after edge a + fall_edge.
+  // The core can have served the write and raised its acknowledge before it sees the reset, and the first access
+  // after the release must not end on that acknowledge.
+  task automatic fabric_reset_serve_round(int fall_edge, real fall_offset, int low_edges, bit write_first);
+    logic [31:0] old_ctrl = ctrl_value;
+    logic [31:0] in_flight_value = write_first ? ctrl_value : ctrl_value ^ 32'h1;
+    string what = $sformatf("CTRL write at edge a, s_ahb_hresetn falling at a+%0d+%0.2f ns and low on %0d edges",
+                            fall_edge, fall_offset, low_edges);
+    ahb_response_t response;
+    logic [31:0] data;
+    ahb_acquire();
+    @(posedge hclk);
+    #(hclk_skew);
+    fork
+      ahb_single(1'b1, CTRL_ADDRESS, in_flight_value, 1'b1, response, data);
+      begin
+        repeat (fall_edge + 1)
+          @(posedge hclk);
+        #(fall_offset);
+        s_ahb_hresetn = 1'b0;
+      end
+    join
+    if (response != AHB_ABORTED)
+      fail($sformatf("%s: CTRL write in flight at fabric reset ends %s", what, response_text(response)));
+    repeat (low_edges - 1)
+      @(posedge hclk);
+    #(hclk_skew);
+    s_ahb_hresetn = 1'b1;
+
+    if (write_first) begin
+      first_access(1'b1, CTRL_ADDRESS, old_ctrl ^ 32'h1, what, response, data);
+      ahb_single(1'b0, CTRL_ADDRESS, '0, 1'b0, response, data);
+      if (response != AHB_OKAY || data !== (old_ctrl ^ 32'h1))
+        fail($sformatf("%s: CTRL reads %h with %s after the write, expected %h", what, data, response_text(response),
+                       old_ctrl ^ 32'h1));
+    end else begin
+      first_access(1'b0, ID_ADDRESS, '0, what, response, data);
+      if (response == AHB_OKAY && data !== ID_VALUE)
+        fail($sformatf("%s: ID reads %h, expected %h", what, data, ID_VALUE));
+      ahb_single(1'b0, CTRL_ADDRESS, '0, 1'b0, response, data);
+      if (response != AHB_OKAY || (data !== old_ctrl && data !== in_flight_value))
+        fail($sformatf("%s: CTRL reads %h with %s, expected %h or %h", what, data, response_text(response), old_ctrl,
+                       in_flight_value));
+      else
+        ctrl_value = data;
+    end
+    ahb_release();
+  endtask
+
+  // No access is in flight when s_ahb_hresetn falls just ahead of an hclk edge. The last access before it is a write
+  // of 1 to STATUS, and an SRS beat sets TLAST_ERR again behind it. The write is the first access after another reset,
+  // because the request toggle is set after an odd count of accesses and only then does the reset move it. TLAST_ERR
+  // must still be set after the release.
+  task automatic fabric_reset_idle_round(int low_edges);
+    logic [1023:0] beats;
+    ahb_response_t response;
+    logic [31:0] data;
+    string what = $sformatf("idle fabric reset low on %0d edges after a STATUS write", low_edges);
+    for (int k = 0; k < 32; k++)
+      beats[32*k +: 32] = $urandom;
+    ahb_acquire();
+    fabric_reset_pulse(hclk_period - hclk_skew, 3);
+    first_access(1'b1, STATUS_ADDRESS, TLAST_ERROR | TAG_ERROR, what, response, data);
+    send_vector(5'd3, 8'h04, beats);
+    drain(20);
+    fabric_reset_pulse(FALL_BEFORE_EDGE, low_edges);
+    first_access(1'b0, STATUS_ADDRESS, '0, what, response, data);
+    if (response == AHB_OKAY && data !== (INIT_DONE | TLAST_ERROR))
+      fail($sformatf("%s: STATUS reads %h, expected %h", what, data, INIT_DONE | TLAST_ERROR));
+    ahb_release();
+    check_status_clear(INIT_DONE, TLAST_ERROR, what);
+  endtask
+
+  // A CTRL write is in its data phase when s_ahb_hresetn falls just ahead of an hclk edge. On the next edge, with the
+  // pin low, the master offers the address phase of a STATUS write of 1 or an ID read, which is not taken. CTRL must
+  // then hold the old or the new value, and TLAST_ERR must still be set.
+  task automatic fabric_reset_offer_round(bit offer_write, int low_edges);
+    logic [1023:0] beats;
+    ahb_response_t response;
+    logic [31:0] data;
+    string what = $sformatf("ID read offered while s_ahb_hresetn is low on %0d edges, behind a CTRL write of 1", low_edges);
+    if (offer_write)
+      what = $sformatf("STATUS write of 1 offered while s_ahb_hresetn is low on %0d edges, behind a CTRL write of 1",
+                       low_edges);
+    for (int k = 0; k < 32; k++)
+      beats[32*k +: 32] = $urandom;
+    register_write(CTRL_ADDRESS, 32'h0, AHB_OKAY, what);
+    send_vector(5'd3, 8'h04, beats);
+    drain(20);
+    register_expect(STATUS_ADDRESS, INIT_DONE | TLAST_ERROR, what);
+
+    ahb_acquire();
+    fork
+      ahb_single(1'b1, CTRL_ADDRESS, 32'h1, 1'b0, response, data);
+      begin
+        wait (sca_data_phase);
+        #(hclk_period - hclk_skew - FALL_BEFORE_EDGE);
+        s_ahb_hresetn = 1'b0;
+      end
+    join
+    if (response != AHB_ABORTED)
+      fail($sformatf("%s: CTRL write in flight at fabric reset ends %s", what, response_text(response)));
+    #(hclk_skew);
+    ahb_address('{selected: 1'b1, active: 1'b1, write: offer_write, address: offer_write ? STATUS_ADDRESS : ID_ADDRESS,
+                  data: TLAST_ERROR});
+    s_ahb_hwdata = TLAST_ERROR;
+    @(posedge hclk);
+    #(hclk_skew);
+    ahb_idle();
+    if (low_edges > 2) begin
+      repeat (low_edges - 2)
+        @(posedge hclk);
+      #(hclk_skew);
+    end
+    s_ahb_hresetn = 1'b1;
+
+    first_access(1'b0, STATUS_ADDRESS, '0, what, response, data);
+    if (response == AHB_OKAY && data !== (INIT_DONE | TLAST_ERROR))
+      fail($sformatf("%s: STATUS reads %h, expected %h", what, data, INIT_DONE | TLAST_ERROR));
+    ahb_single(1'b0, CTRL_ADDRESS, '0, 1'b0, response, data);
+    if (response != AHB_OKAY || (data !== 32'h0 && data !== 32'h1))
+      fail($sformatf("%s: CTRL reads %h with %s, expected 0 or 1", what, data, response_text(response)));
+    else begin
+      ctrl_value = data;
+      if (data[0])
+        $display("NOTE %s: %s, the CTRL write in flight is served", test_name, what);
+      else
+        $display("NOTE %s: %s, the CTRL write in flight is lost", test_name, what);
+    end
+    ahb_release();
+    check_status_clear(INIT_DONE, TLAST_ERROR, what);
+  endtask
+
   task automatic run_fabric_reset(string name);
     real offsets [4] = '{-1.0, 0.3, 1.55, 3.8};
+    int fall_edges [3] = '{1, 2, 3};
+    real fall_offsets [3] = '{0.06, 1.5, hclk_period - FALL_BEFORE_EDGE};
     int vectors;
 
     load_case(name);
@@ -1494,6 +1672,12 @@
     fabric_reset_round(0.5, 2, 1'b1, 32'h1, 1'b1, 32'h0, 32'h0, "CTRL write in flight, first-cycle write of 0");
     fabric_reset_round(-1.0, 1, 1'b1, 32'h1, 1'b0, 32'h0, 32'h0, "CTRL write sampled in reset, first-cycle read");
     fabric_reset_round(1.55, 3, 1'b0, 32'h0, 1'b1, 32'h1, 32'h1, "ID read in flight, first-cycle write of 1");
+    foreach (fall_edges[e])
+      foreach (fall_offsets[f])
+        for (int low_edges = 2; low_edges <= 3; low_edges++) begin
+          fabric_reset_serve_round(fall_edges[e], fall_offsets[f], low_edges, 1'b0);
+          fabric_reset_serve_round(fall_edges[e], fall_offsets[f], low_edges, 1'b1);
+        end
     register_write(CTRL_ADDRESS, 32'h0, AHB_OKAY, "CTRL ahead of the case");
 
     // The first transfer after each release reads CTRL, since writing it would hide a lost value.
@@ -1505,6 +1689,15 @@
                            $sformatf("fabric reset %0d in traffic", round));
       end
     join
+
+    // rounds behind the case
+    fabric_reset_idle_round(3);
+    fabric_reset_idle_round(2);
+    fabric_reset_offer_round(1'b1, 3);
+    fabric_reset_offer_round(1'b0, 3);
+    fabric_reset_offer_round(1'b1, 2);
+    $display("NOTE %s: first access after s_ahb_hresetn takes %0d to %0d hclk cycles from its address phase, over %0d releases",
+             test_name, first_access_least, first_access_most, first_access_count);
   endtask
 
   // MAIN
