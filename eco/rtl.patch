diff -ruN a/rtl/sca_acc_bank.sv b/rtl/sca_acc_bank.sv
--- a/rtl/sca_acc_bank.sv
+++ b/rtl/sca_acc_bank.sv
@@ -68,6 +68,7 @@
 
   sca_ram_64x64 u_ram (
     .clk           (clk),
+    .test_mode     (test_mode),
     .read_enable   (issue_read_enable),
     .read_address  (issue_read_address),
     .read_data     (macro_data),
diff -ruN a/rtl/sca_macro_clock_gate.sv b/rtl/sca_macro_clock_gate.sv
--- a/rtl/sca_macro_clock_gate.sv
+++ b/rtl/sca_macro_clock_gate.sv
@@ -0,0 +1,19 @@
+// Integrated clock gate for one register-file clock pin (release 1.4, ECO 1).
+// The pin and its wire load the gate with about 25 fF, so the gate is the
+// x4 cell: the x1 of sca_clock_gate would give the pin a slower edge than
+// the macro is characterised for.
+module sca_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  ICGx4_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/sca_ram_64x64.sv b/rtl/sca_ram_64x64.sv
--- a/rtl/sca_ram_64x64.sv
+++ b/rtl/sca_ram_64x64.sv
@@ -1,6 +1,13 @@
 // One 1R1W 64x64 register-file macro with its write mask tied open.
+//
+// Release 1.4 (ECO 1): each macro clock pin has its own clock gate. rclk
+// pulses only in a cycle whose read_enable is high and wclk only in one
+// whose write_enable is high. The macro ignores a clock edge whose enable is
+// low, and holds read_data until the next read, so the gated clocks change
+// no value that the bank samples.
 module sca_ram_64x64 (
   input  logic        clk,
+  input  logic        test_mode,     // opens both gates in test, as for every clock gate
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,     // valid the cycle after read_enable
@@ -9,9 +16,26 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  sca_macro_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_mode),
+    .gated_clk   (read_clk)
+  );
+
+  sca_macro_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_mode),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .ren_in    (read_enable),
     .wen_in    (write_enable),
     .raddr_in  (read_address),
