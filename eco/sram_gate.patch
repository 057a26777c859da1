--- a/rtl/bank.sv
+++ b/rtl/bank.sv
@@ -63,9 +63,44 @@
 
   assign address = (write_state || write_accumulator) ? write_row : read_row;
 
+  // Chip enables
+  logic state_enable;
+  logic accumulator_enable;
+
+  assign state_enable       = read_enable || write_state;
+  assign accumulator_enable = read_enable || write_accumulator;
+
+  // Each macro is clocked only in the cycles that access it. Its read port
+  // holds the last word between accesses, and the capture register loads
+  // only in the cycle after a read.
+  logic state_low_clk;
+  logic state_high_clk;
+  logic accumulator_clk;
+
+  sram_clock_gate state_low_gate (
+    .clk         (clk),
+    .enable      (state_enable),
+    .test_enable (scan_en),
+    .gated_clk   (state_low_clk)
+  );
+
+  sram_clock_gate state_high_gate (
+    .clk         (clk),
+    .enable      (state_enable),
+    .test_enable (scan_en),
+    .gated_clk   (state_high_clk)
+  );
+
+  sram_clock_gate accumulator_gate (
+    .clk         (clk),
+    .enable      (accumulator_enable),
+    .test_enable (scan_en),
+    .gated_clk   (accumulator_clk)
+  );
+
   sram_256x128 state_low (
-    .clk        (clk),
-    .enable     (read_enable || write_state),
+    .clk        (state_low_clk),
+    .enable     (state_enable),
     .write      (write_state),
     .address    (address),
     .write_data (write_word[127:0]),
@@ -73,8 +108,8 @@
   );
 
   sram_256x64 state_high (
-    .clk        (clk),
-    .enable     (read_enable || write_state),
+    .clk        (state_high_clk),
+    .enable     (state_enable),
     .write      (write_state),
     .address    (address),
     .write_data (write_word[191:128]),
@@ -82,8 +117,8 @@
   );
 
   sram_256x128 accumulator (
-    .clk        (clk),
-    .enable     (read_enable || write_accumulator),
+    .clk        (accumulator_clk),
+    .enable     (accumulator_enable),
     .write      (write_accumulator),
     .address    (address),
     .write_data (write_word[319:192]),
--- a/rtl/sram_clock_gate.sv
+++ b/rtl/sram_clock_gate.sv
@@ -0,0 +1,21 @@
+// ----------------------------------------------------------------------------
+// sram_clock_gate.sv  Clock gate in front of one SRAM clock pin
+// ----------------------------------------------------------------------------
+
+module sram_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // The gate stands in for the upper clock buffer of its macro's branch,
+  // and the layout takes its SLVT twin, whose delay matches that buffer's.
+  ICGx5_ASAP7_75t_L gate (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
