diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -58,6 +58,7 @@
   localparam logic [11:0] CARRIER_STRIDE  = 12'h040;
 
   localparam logic [31:0] ID_VALUE = 32'h4443494D;
+  localparam logic [3:0]  LAYOUT_REVISION = 4'd1;
 
   function automatic logic [31:0] merge_bytes(
     input logic [31:0] old_value,
@@ -362,7 +363,7 @@
   always_comb begin
     case (read_addr)
       ID_ADDR:         read_value = ID_VALUE;
-      PARAM_ADDR:      read_value = {28'd0, 4'(LANES)};
+      PARAM_ADDR:      read_value = {20'd0, LAYOUT_REVISION, 4'd0, 4'(LANES)};
       CONTROL_ADDR:    read_value = {29'd0, cfg_avg_shift};
       MAP_CLEAR_ADDR:  read_value = {31'd0, clear_pending};
       ESTIMATED_ADDR:  read_value = stat_estimated;
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -690,9 +690,11 @@
       stat_skipped <= stat_skipped + 32'(skip_event);
   end
 
+  // At all ones the gate stays shut, so ERRORS holds there. The adder is
+  // left as it was, to keep the change within a few spare cells.
   clock_gate u_errors_gate (
     .clk         (clk),
-    .enable      (error_event | ~rst_n),
+    .enable      ((error_event & ~&stat_errors) | ~rst_n),
     .test_enable (scan_en),
     .gclk        (errors_gclk)
   );
