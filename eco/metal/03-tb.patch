diff -ruN a/tb/datca_cim_tb.sv b/tb/datca_cim_tb.sv
--- a/tb/datca_cim_tb.sv
+++ b/tb/datca_cim_tb.sv
@@ -30,6 +30,7 @@
   // the specification does not time, so elements this close to a possible start are not checked.
   localparam longint HandoverCycles = 16;
 
+  localparam logic [11:0] ErrorsAddress = 12'h028;
   localparam logic [11:0] ErasedAddress = 12'h030;
 
   // ports
@@ -187,6 +188,14 @@
   int          erased_reads = 0;
   int          erased_at_handshake = 0;
   int          erased_after = 0;
+  int          erased_wraps = 0;
+  int          erased_top_reads = 0;
+
+  // counter loads, carried out by the boundary bench
+  bit          load_now = 1'b0;
+  bit          load_taken = 1'b0;
+  logic [11:0] load_address;
+  logic [31:0] load_value;
 
   // dm_ready pattern
   int          dm_pattern = 0;
@@ -264,10 +273,10 @@
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test=NAME given");
 
-    // The patched cases sit in the patched copy, which runs from the
+    // Release 1.3.1's cases sit in its own copy, which runs from the
     // project's root beside the frozen ones.
     if (!$value$plusargs("cases=%s", case_dir))
-      case_dir = "build/patched/tests/cases";
+      case_dir = "build/metal/tests/cases";
 
     foreach (fft_lines[i])
       fft_lines[i] = '1;
@@ -368,6 +377,8 @@
     bit erasing;
 
     in_reset = !core_pin_history[2];
+    if (!in_reset && erased_now && erased_count == '1)
+      erased_wraps = erased_wraps + 1;
     erased_count = in_reset ? 32'd0 : erased_count + erased_now;
 
     erasing = 1'b0;
@@ -699,6 +710,17 @@
           fail($sformatf("unknown dm_ready pattern %0d", op_data));
         finish_op();
       end
+      8: if (op_cycle <= cycle + 1) begin
+        if (op_address != ErrorsAddress && op_address != ErasedAddress)
+          fail($sformatf("operation 8 in line %0d loads 0x%03h, not ERRORS or ERASED", op_index, op_address));
+        load_address = op_address;
+        load_value = op_data;
+        load_now = 1'b1;
+        load_taken = 1'b0;
+        if (op_address == ErasedAddress)
+          erased_count = op_data;
+        finish_op();
+      end
       1, 2, 4, 6, 7: if (axi_edge && op_cycle <= cycle + 2) begin
         last_activity = cycle;
         if (op_code == 1) begin
@@ -765,6 +787,8 @@
           if (s_axi_rdata !== erased_expected)
             fail($sformatf("read of ERASED gave 0x%08h, the bench counts 0x%08h at its address handshake",
                            s_axi_rdata, erased_expected));
+          if (erased_expected == '1)
+            erased_top_reads = erased_top_reads + 1;
         end
         finish_op();
         return;
@@ -863,6 +887,9 @@
     if (erased_reads > 0)
       $display("ERASED reads %0d, an erasing transfer at %0d of their address handshakes and at %0d edges after one",
                erased_reads, erased_at_handshake, erased_after);
+    if (erased_wraps > 0 || erased_top_reads > 0)
+      $display("ERASED wrapped from 0xFFFFFFFF to 0 at %0d edges, and %0d reads returned 0xFFFFFFFF",
+               erased_wraps, erased_top_reads);
 
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -898,6 +925,13 @@
     cycle = clk_edges - StartEdge;
     axi_edge = clk_edges[0];
 
+    // The boundary bench loads the counter between the edges.
+    if (load_now) begin
+      if (!load_taken)
+        fail("operation 8 found nothing to load the counter, which only the boundary bench does");
+      load_now = 1'b0;
+    end
+
     observe_core_reset();
     count_erased();
     if (axi_edge) begin
diff -ruN a/tb/datca_cim_boundary_tb.sv b/tb/datca_cim_boundary_tb.sv
--- a/tb/datca_cim_boundary_tb.sv
+++ b/tb/datca_cim_boundary_tb.sv
@@ -0,0 +1,22 @@
+// Top-level testbench with counter loads, for the ERRORS and ERASED boundary.
+module datca_cim_boundary_tb;
+
+  datca_cim_tb bench ();
+
+  // counter loads
+  // Operation 8 asks at a clk edge, and the register takes the value before
+  // the next one. Force and release leave it there until its own next edge.
+  always @(negedge bench.clk) begin
+    if (bench.load_now && !bench.load_taken) begin
+      if (bench.load_address == 12'h028) begin
+        force bench.dut.u_sequencer.stat_errors = bench.load_value;
+        release bench.dut.u_sequencer.stat_errors;
+      end else begin
+        force bench.dut.u_erased_counter.stat_erased = bench.load_value;
+        release bench.dut.u_erased_counter.stat_erased;
+      end
+      bench.load_taken = 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/tb/unit/axi_regs_tb.sv b/tb/unit/axi_regs_tb.sv
--- a/tb/unit/axi_regs_tb.sv
+++ b/tb/unit/axi_regs_tb.sv
@@ -2,6 +2,7 @@
 module axi_regs_tb;
 
   localparam int LANES = 8;
+  localparam int LayoutRevision = 1;
 
   logic clk = 1'b0;
   logic axi_clk = 1'b0;
@@ -134,7 +135,7 @@
     if (addr == 12'h000)
       return 32'h4443494D;
     if (addr == 12'h004)
-      return LANES;
+      return 32'(LayoutRevision << 8 | LANES);
     if (addr == 12'h014)
       return 32'(model_clear_pending);
     if (addr == 12'h020)
diff -ruN a/tb/unit/sequencer_tb.sv b/tb/unit/sequencer_tb.sv
--- a/tb/unit/sequencer_tb.sv
+++ b/tb/unit/sequencer_tb.sv
@@ -842,6 +842,24 @@
     if (map_releases == 0)
       fail("no map entry was ever released");
 
+    // ERRORS from two below the top: it holds there, and a core reset still clears it
+    core_reset();
+    force dut.stat_errors = 32'hFFFF_FFFD;
+    release dut.stat_errors;
+    eq_symbol(0, 5, 0, 2, 1'b0);
+    eq_symbol(1, 5, 0, 2, 1'b0);
+    drain(200);
+    expect_value("ERRORS at the top", stat_errors, 32'hFFFF_FFFF);
+    eq_symbol(0, 5, 4, 2, 1'b0);
+    eq_symbol(1, 5, 4, 2, 1'b0);
+    drain(200);
+    expect_value("ERRORS held at the top", stat_errors, 32'hFFFF_FFFF);
+    core_reset();
+    expect_value("ERRORS after a core reset at the top", stat_errors, 0);
+    eq_symbol(0, 5, 7, 2, 1'b0);
+    drain(200);
+    expect_value("ERRORS counting again", stat_errors, 1);
+
     if (errors == 0)
       $display("UNIT PASS");
     else
