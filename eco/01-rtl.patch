diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/eq_buffer.sv",
     "rtl/output_queue.sv",
     "rtl/weighting.sv",
+    "rtl/erased_counter.sv",
     "rtl/sequencer.sv",
     "rtl/axi_regs.sv",
     "rtl/datca_cim.sv"
diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -40,7 +40,8 @@
   input  logic [31:0]          stat_estimated,
   input  logic [31:0]          stat_skipped,
   input  logic [31:0]          stat_errors,
-  input  logic [31:0]          stat_est_cycles
+  input  logic [31:0]          stat_est_cycles,
+  input  logic [31:0]          stat_erased
 );
 
   // register addresses
@@ -52,6 +53,7 @@
   localparam logic [11:0] SKIPPED_ADDR    = 12'h024;
   localparam logic [11:0] ERRORS_ADDR     = 12'h028;
   localparam logic [11:0] EST_CYCLES_ADDR = 12'h02C;
+  localparam logic [11:0] ERASED_ADDR     = 12'h030;
   localparam logic [11:0] CARRIER_ADDR    = 12'h100;
   localparam logic [11:0] CARRIER_STRIDE  = 12'h040;
 
@@ -367,6 +369,7 @@
       SKIPPED_ADDR:    read_value = stat_skipped;
       ERRORS_ADDR:     read_value = stat_errors;
       EST_CYCLES_ADDR: read_value = stat_est_cycles;
+      ERASED_ADDR:     read_value = stat_erased;
       default:         read_value = read_in_carrier ? carrier_value : 32'd0;
     endcase
   end
diff -ruN a/rtl/datca_cim.sv b/rtl/datca_cim.sv
--- a/rtl/datca_cim.sv
+++ b/rtl/datca_cim.sv
@@ -91,6 +91,7 @@
   logic [31:0]          stat_skipped;
   logic [31:0]          stat_errors;
   logic [31:0]          stat_est_cycles;
+  logic [31:0]          stat_erased;
 
   axi_regs #(.LANES(LANES)) u_axi_regs (
     .axi_clk          (axi_clk),
@@ -125,7 +126,8 @@
     .stat_estimated   (stat_estimated),
     .stat_skipped     (stat_skipped),
     .stat_errors      (stat_errors),
-    .stat_est_cycles  (stat_est_cycles)
+    .stat_est_cycles  (stat_est_cycles),
+    .stat_erased      (stat_erased)
   );
 
   // FFT side
@@ -383,4 +385,15 @@
     .dm_tone         (dm_tone)
   );
 
+  // erased-element count
+  erased_counter u_erased_counter (
+    .clk         (clk),
+    .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
+    .dm_valid    (dm_valid),
+    .dm_ready    (dm_ready),
+    .dm_data     (dm_data),
+    .stat_erased (stat_erased)
+  );
+
 endmodule
diff -ruN a/rtl/erased_counter.sv b/rtl/erased_counter.sv
--- a/rtl/erased_counter.sv
+++ b/rtl/erased_counter.sv
@@ -0,0 +1,46 @@
+// Count of demapper elements that leave with at least one erased layer,
+// that is with a weight of 0. The transfer is registered first and the
+// 32-bit adder runs in the next cycle behind its own clock gate, so a read
+// on axi_clk sees every transfer up to the edge of its address handshake.
+module erased_counter (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         scan_en,
+  input  logic         dm_valid,
+  input  logic         dm_ready,
+  input  logic [127:0] dm_data,
+  output logic [31:0]  stat_erased
+);
+
+  // erased transfer
+  logic [3:0] layer_erased;
+  logic       erased_event;
+  logic       erased_gclk;
+
+  for (genvar y = 0; y < 4; y++) begin : g_layer
+    assign layer_erased[y] = dm_data[32*y+24 +: 8] == 8'd0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      erased_event <= 1'b0;
+    else
+      erased_event <= dm_valid & dm_ready & (layer_erased != 4'd0);
+  end
+
+  // counter
+  clock_gate u_erased_gate (
+    .clk         (clk),
+    .enable      (erased_event | ~rst_n),
+    .test_enable (scan_en),
+    .gclk        (erased_gclk)
+  );
+
+  always_ff @(posedge erased_gclk) begin
+    if (!rst_n)
+      stat_erased <= 32'd0;
+    else
+      stat_erased <= stat_erased + 32'd1;
+  end
+
+endmodule
