diff -ruN a/tb/datca_cim_tb.sv b/tb/datca_cim_tb.sv
--- a/tb/datca_cim_tb.sv
+++ b/tb/datca_cim_tb.sv
@@ -30,6 +30,8 @@
   // the specification does not time, so elements this close to a possible start are not checked.
   localparam longint HandoverCycles = 16;
 
+  localparam logic [11:0] ErasedAddress = 12'h030;
+
   // ports
   logic         clk;
   logic         axi_clk;
@@ -114,6 +116,7 @@
   logic [111:0] axi_lines [AxiDepth];
 
   string  test_name;
+  string  case_dir;
   int     fft_total;
   int     eq_total;
   int     dm_total;
@@ -175,6 +178,16 @@
   longint gap_at_last [Tags];
   longint gap_cycles = 0;
 
+  // ERASED as the bench counts it
+  logic [31:0] erased_count = '0;
+  logic [31:0] erased_next = '0;
+  bit          erased_now = 1'b0;
+  bit          erased_after_handshake = 1'b0;
+  logic [31:0] erased_expected;
+  int          erased_reads = 0;
+  int          erased_at_handshake = 0;
+  int          erased_after = 0;
+
   // dm_ready pattern
   int          dm_pattern = 0;
   logic [15:0] lfsr = 16'hACE1;
@@ -235,12 +248,12 @@
   // loading
   task automatic load_file(input string name, output bit found);
     int fd;
-    fd = $fopen({"tests/cases/", test_name, "/", name}, "r");
+    fd = $fopen({case_dir, "/", test_name, "/", name}, "r");
     found = fd != 0;
     if (found)
       $fclose(fd);
     else
-      fail($sformatf("cannot open tests/cases/%s/%s", test_name, name));
+      fail($sformatf("cannot open %s/%s/%s", case_dir, test_name, name));
   endtask
 
   task automatic load_case();
@@ -251,6 +264,11 @@
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test=NAME given");
 
+    // The patched cases sit in the patched copy, which runs from the
+    // project's root beside the frozen ones.
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = "build/patched/tests/cases";
+
     foreach (fft_lines[i])
       fft_lines[i] = '1;
     foreach (eq_lines[i])
@@ -262,16 +280,16 @@
 
     load_file("fft.hex", found);
     if (found)
-      $readmemh({"tests/cases/", test_name, "/fft.hex"}, fft_lines);
+      $readmemh({case_dir, "/", test_name, "/fft.hex"}, fft_lines);
     load_file("eq.hex", found);
     if (found)
-      $readmemh({"tests/cases/", test_name, "/eq.hex"}, eq_lines);
+      $readmemh({case_dir, "/", test_name, "/eq.hex"}, eq_lines);
     load_file("dm.hex", found);
     if (found)
-      $readmemh({"tests/cases/", test_name, "/dm.hex"}, dm_lines);
+      $readmemh({case_dir, "/", test_name, "/dm.hex"}, dm_lines);
     load_file("axi.hex", found);
     if (found)
-      $readmemh({"tests/cases/", test_name, "/axi.hex"}, axi_lines);
+      $readmemh({case_dir, "/", test_name, "/axi.hex"}, axi_lines);
 
     fft_total = 0;
     while (fft_total < FftDepth && fft_lines[fft_total] !== '1)
@@ -342,6 +360,29 @@
       axi_seen_reset = 1'b1;
   endtask
 
+  // ERASED after this edge and after the next
+  // The core's registers are in reset at an edge when the pin was low two edges before, one edge
+  // ahead of its ports. core_pin_history already holds the pin at this edge.
+  task automatic count_erased();
+    bit in_reset;
+    bit erasing;
+
+    in_reset = !core_pin_history[2];
+    erased_count = in_reset ? 32'd0 : erased_count + erased_now;
+
+    erasing = 1'b0;
+    if (dm_valid === 1'b1 && dm_ready === 1'b1)
+      for (int y = 0; y < 4; y++)
+        if (dm_data[32 * y + 24 +: 8] === 8'd0)
+          erasing = 1'b1;
+    erased_now = erasing && !in_reset;
+    erased_next = !core_pin_history[1] ? 32'd0 : erased_count + erased_now;
+
+    if (erased_after_handshake && erased_now)
+      erased_after = erased_after + 1;
+    erased_after_handshake = 1'b0;
+  endtask
+
   // control outputs of the core
   task automatic check_core_outputs();
     if (core_in_reset) begin
@@ -658,7 +699,7 @@
           fail($sformatf("unknown dm_ready pattern %0d", op_data));
         finish_op();
       end
-      1, 2, 4, 6: if (axi_edge && op_cycle <= cycle + 2) begin
+      1, 2, 4, 6, 7: if (axi_edge && op_cycle <= cycle + 2) begin
         last_activity = cycle;
         if (op_code == 1) begin
           start_write();
@@ -667,6 +708,8 @@
           op_count = op_data == 0 ? 1 : int'(op_data);
           op_state = OpAxiReset;
         end else begin
+          if (op_code == 7 && op_address != ErasedAddress)
+            fail($sformatf("operation 7 in line %0d reads 0x%03h, not ERASED", op_index, op_address));
           start_read();
         end
       end
@@ -714,9 +757,15 @@
         s_axi_rready <= 1'b1;
         if (op_code == 6)
           $display("FIGURE estimate_cycles %0d", s_axi_rdata);
-        else if ((s_axi_rdata & op_mask) !== (op_data & op_mask))
+        else if (op_code == 2 && (s_axi_rdata & op_mask) !== (op_data & op_mask))
           fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                          op_address, s_axi_rdata, op_data, op_mask));
+        if (op_address == ErasedAddress) begin
+          erased_reads = erased_reads + 1;
+          if (s_axi_rdata !== erased_expected)
+            fail($sformatf("read of ERASED gave 0x%08h, the bench counts 0x%08h at its address handshake",
+                           s_axi_rdata, erased_expected));
+        end
         finish_op();
         return;
       end
@@ -728,6 +777,11 @@
       read_waiting = 1'b1;
       read_busy = 1'b1;
       rvalid_wait = 2;
+      if (op_address == ErasedAddress) begin
+        erased_expected = erased_next;
+        erased_at_handshake = erased_at_handshake + int'(erased_now);
+        erased_after_handshake = 1'b1;
+      end
     end
 
     s_axi_arvalid <= !ar_done;
@@ -806,6 +860,9 @@
     end
     if (latency_checked > 0)
       $display("FIGURE unity_latency_cycles %0d", latency_worst);
+    if (erased_reads > 0)
+      $display("ERASED reads %0d, an erasing transfer at %0d of their address handshakes and at %0d edges after one",
+               erased_reads, erased_at_handshake, erased_after);
 
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -842,6 +899,7 @@
     axi_edge = clk_edges[0];
 
     observe_core_reset();
+    count_erased();
     if (axi_edge) begin
       axi_edges = axi_edges + 1;
       observe_axi_reset();
diff -ruN a/tb/unit/axi_regs_tb.sv b/tb/unit/axi_regs_tb.sv
--- a/tb/unit/axi_regs_tb.sv
+++ b/tb/unit/axi_regs_tb.sv
@@ -50,6 +50,7 @@
   logic [31:0]          stat_skipped = '0;
   logic [31:0]          stat_errors = '0;
   logic [31:0]          stat_est_cycles = '0;
+  logic [31:0]          stat_erased = '0;
 
   reset_sync u_rst_sync (
     .clk       (axi_clk),
@@ -90,7 +91,8 @@
     .stat_estimated   (stat_estimated),
     .stat_skipped     (stat_skipped),
     .stat_errors      (stat_errors),
-    .stat_est_cycles  (stat_est_cycles)
+    .stat_est_cycles  (stat_est_cycles),
+    .stat_erased      (stat_erased)
   );
 
   int errors = 0;
@@ -143,6 +145,8 @@
       return stat_errors;
     if (addr == 12'h02C)
       return stat_est_cycles;
+    if (addr == 12'h030)
+      return stat_erased;
     if (writable.exists(addr))
       return expected[addr];
     return 32'h0;
@@ -386,6 +390,7 @@
     register_list.push_back(12'h024);
     register_list.push_back(12'h028);
     register_list.push_back(12'h02C);
+    register_list.push_back(12'h030);
     register_list.push_back(12'h008);
     register_list.push_back(12'h118);
     register_list.push_back(12'h13C);
@@ -405,10 +410,12 @@
     stat_skipped    = 32'h0000_0003;
     stat_errors     = 32'hFFFF_FFFE;
     stat_est_cycles = 32'd25612;
+    stat_erased     = 32'h8000_0001;
     check_read(12'h020);
     check_read(12'h024);
     check_read(12'h028);
     check_read(12'h02C);
+    check_read(12'h030);
 
     // full writes, all orders, readies held high
     foreach (writable[addr]) begin
@@ -422,6 +429,7 @@
     axi_write(12'h000, 32'hFFFF_FFFF);
     axi_write(12'h004, 32'hFFFF_FFFF);
     axi_write(12'h020, 32'hFFFF_FFFF);
+    axi_write(12'h030, 32'hFFFF_FFFF);
     axi_write(12'h118, 32'hFFFF_FFFF);
     axi_write(12'h111, 32'hFFFF_FFFF);
     check_all();
