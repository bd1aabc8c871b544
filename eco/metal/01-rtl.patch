diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -36,6 +36,7 @@
   output logic [1:0][3:0][7:0] cfg_invn,
   output logic [1:0][7:0]      cfg_erase,
   output logic [2:0]           cfg_avg_shift,
+  output logic                 cfg_bypass,
   output logic                 clear_req,
   input  logic                 clear_ack,
   input  logic [31:0]          stat_estimated,
@@ -60,7 +61,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4443494D;
   localparam logic [3:0]  MAJOR_RELEASE = 4'd2;
-  localparam logic [3:0]  LAYOUT_REVISION = 4'd0;
+  localparam logic [3:0]  LAYOUT_REVISION = 4'd1;
 
   function automatic logic [31:0] merge_bytes(
     input logic [31:0] old_value,
@@ -171,13 +172,15 @@
   always_ff @(posedge ar_gclk)
     read_addr <= s_axi_araddr;
 
-  // control and averaging shift
+  // control: averaging shift and weighting bypass
   logic       control_write;
   logic       control_gclk;
   logic [2:0] control_merged;
+  logic       bypass_merged;
 
   assign control_write  = write_now & (write_addr == CONTROL_ADDR);
   assign control_merged = write_strobe[0] ? write_data[2:0] : cfg_avg_shift;
+  assign bypass_merged  = write_strobe[0] ? write_data[3] : cfg_bypass;
 
   clock_gate u_control_gate (
     .clk         (axi_clk),
@@ -187,10 +190,13 @@
   );
 
   always_ff @(posedge control_gclk) begin
-    if (!rst_n)
+    if (!rst_n) begin
       cfg_avg_shift <= 3'd2;
-    else
+      cfg_bypass    <= 1'b0;
+    end else begin
       cfg_avg_shift <= control_merged;
+      cfg_bypass    <= bypass_merged;
+    end
   end
 
   // map clear request
@@ -376,7 +382,7 @@
     case (read_addr)
       ID_ADDR:         read_value = ID_VALUE;
       PARAM_ADDR:      read_value = {16'd0, MAJOR_RELEASE, LAYOUT_REVISION, 4'd0, 4'(LANES)};
-      CONTROL_ADDR:    read_value = {29'd0, cfg_avg_shift};
+      CONTROL_ADDR:    read_value = {28'd0, cfg_bypass, cfg_avg_shift};
       MAP_CLEAR_ADDR:  read_value = {31'd0, clear_pending};
       ESTIMATED_ADDR:  read_value = stat_estimated;
       SKIPPED_ADDR:    read_value = stat_skipped;
diff -ruN a/rtl/datca_cim.sv b/rtl/datca_cim.sv
--- a/rtl/datca_cim.sv
+++ b/rtl/datca_cim.sv
@@ -86,6 +86,7 @@
   logic [1:0][3:0][7:0] cfg_invn;
   logic [1:0][7:0]      cfg_erase;
   logic [2:0]           cfg_avg_shift;
+  logic                 cfg_bypass;
   logic                 clear_req;
   logic                 clear_ack;
   logic [31:0]          stat_estimated;
@@ -123,6 +124,7 @@
     .cfg_invn         (cfg_invn),
     .cfg_erase        (cfg_erase),
     .cfg_avg_shift    (cfg_avg_shift),
+    .cfg_bypass       (cfg_bypass),
     .clear_req (clear_req),
     .clear_ack (clear_ack),
     .stat_estimated   (stat_estimated),
@@ -378,6 +380,7 @@
     .pm_rd_addr      (pm_rd_addr),
     .pm_rd_data      (pm_rd_data),
     .map_valid       (map_valid),
+    .cfg_bypass      (cfg_bypass),
     .dm_valid        (dm_valid),
     .dm_ready        (dm_ready),
     .dm_data         (dm_data),
diff -ruN a/rtl/weighting.sv b/rtl/weighting.sv
--- a/rtl/weighting.sv
+++ b/rtl/weighting.sv
@@ -28,6 +28,7 @@
   output logic [7:0]           pm_rd_addr,
   input  logic [7:0][63:0]     pm_rd_data,
   input  logic [7:0]           map_valid,
+  input  logic                 cfg_bypass,
 
   output logic                 dm_valid,
   input  logic                 dm_ready,
@@ -312,7 +313,10 @@
   assign gain = s6_element[103:96];
   assign log_interference = log_eighths(interference);
   assign log_gain = 6'(log_eighths({9'd0, gain}));
-  assign no_power = (gain == 8'd0) | (s6_mean == '0);
+  // The bypass is taken as the element enters stage 7. It comes from the
+  // AXI domain as synchronous data and makes the element unity-weighted, as
+  // an element that read no power.
+  assign no_power = (gain == 8'd0) | (s6_mean == '0) | cfg_bypass;
 
   logic         s7_valid;
   tag_t         s7_tag;
