diff -ruN a/tb/datca_cim_tb.sv b/tb/datca_cim_tb.sv
--- a/tb/datca_cim_tb.sv
+++ b/tb/datca_cim_tb.sv
@@ -362,6 +362,8 @@
   endtask
 
   task automatic observe_axi_reset();
+    if (axi_edges > 3 && axi_rst_n === 1'b0 && axi_pin_history[0])
+      bypass_change(cycle + 4, 1'b0, "AXI reset");
     axi_in_reset = axi_edges > 3 && !axi_pin_history[2];
     axi_running = axi_edges > 3 && axi_pin_history[2];
     axi_pin_history = {axi_pin_history[1:0], axi_rst_n};
@@ -561,6 +563,116 @@
     end
   endtask
 
+  // weighting bypass
+  // The bench follows BYPASS through CONTROL writes and AXI resets. A dm.hex line with bit 150 set
+  // holds the element's weights with the bit clear, and the element may leave with those or with 255
+  // in every layer, by the change-over rules around edge w of the change.
+  localparam logic [11:0] ControlAddress = 12'h010;
+  localparam int          BypassHeld = 15;
+
+  bit     bypass_value = 1'b0;
+  bit     bypass_old;
+  bit     bypass_open = 1'b0;
+  longint bypass_edge;
+  string  bypass_cause;
+  int     bypass_changes = 0;
+  int     bypass_position;
+  int     bypass_last_old;
+  int     bypass_first_new;
+  longint bypass_first_new_edge;
+  int     bypass_either;
+  int     bypass_elements = 0;
+  longint dm_offered = 0;
+  // first edge since the core reset with dm_ready low, 0 while there is none
+  longint ready_break = 0;
+
+  function automatic logic [127:0] bypassed(input logic [127:0] data);
+    for (int y = 0; y < 4; y++)
+      data[32 * y + 24 +: 8] = 8'hFF;
+    return data;
+  endfunction
+
+  task automatic bypass_report();
+    if (!bypass_open)
+      return;
+    if (bypass_first_new > 0)
+      $display("BYPASS %0d to %0d at edge %0d (%s): %0d elements from w+4 carry the old value, the first new one is element %0d from w+4, offered at w+%0d; %0d elements fit both",
+               bypass_old, !bypass_old, bypass_edge, bypass_cause, bypass_last_old, bypass_first_new,
+               bypass_first_new_edge - bypass_edge, bypass_either);
+    else
+      $display("BYPASS %0d to %0d at edge %0d (%s): no element in flight showed the change",
+               bypass_old, !bypass_old, bypass_edge, bypass_cause);
+  endtask
+
+  // A change takes effect at edge w. For a write that is the edge at which s_axi_bvalid rises,
+  // and for an AXI reset the third axi_clk edge after the pin falls.
+  task automatic bypass_change(input longint change_edge, input bit value, input string cause);
+    if (value == bypass_value)
+      return;
+    bypass_report();
+    bypass_changes = bypass_changes + 1;
+    bypass_open = 1'b1;
+    bypass_edge = change_edge;
+    bypass_cause = cause;
+    bypass_old = bypass_value;
+    bypass_value = value;
+    bypass_position = 0;
+    bypass_last_old = 0;
+    bypass_first_new = 0;
+    bypass_either = 0;
+  endtask
+
+  // An element is offered at the edge that loads it onto dm_*, one edge before the bench first sees it.
+  // Before w+4 it carries the old value. From w+4 on the stream changes over once, and at most
+  // 15 elements still carry the old value, or none while dm_ready has stayed high since the core
+  // reset, which keeps the output queue empty behind its head. The bench takes that case only
+  // when dm_ready stayed high two edges past the w+3 that the rule needs.
+  task automatic check_bypass_element(input logic [151:0] line, input logic [148:0] seen);
+    logic [148:0] clear;
+    logic [148:0] set;
+    bit           old_value;
+    bit           fits_old;
+    bit           fits_new;
+
+    clear = {line[149:140], line[138:0]};
+    set = {line[149:140], line[138:128], bypassed(line[127:0])};
+    old_value = bypass_open ? bypass_old : bypass_value;
+    fits_old = seen === (old_value ? set : clear);
+    fits_new = seen === (bypass_value ? set : clear);
+    bypass_elements = bypass_elements + 1;
+
+    if (!bypass_open || dm_offered < bypass_edge + 4) begin
+      if (!fits_old)
+        fail($sformatf("demapper beat %0d, offered at cycle %0d, does not carry BYPASS %0d: expected data %h, got %h",
+                       dm_next, dm_offered, old_value, old_value ? set[127:0] : clear[127:0], seen[127:0]));
+      return;
+    end
+
+    bypass_position = bypass_position + 1;
+    if (!fits_old && !fits_new) begin
+      fail($sformatf("demapper beat %0d: expected data %h with BYPASS clear or %h with it set, got %h",
+                     dm_next, clear[127:0], set[127:0], seen[127:0]));
+    end else if (fits_old && fits_new) begin
+      bypass_either = bypass_either + 1;
+    end else if (fits_new) begin
+      if (bypass_first_new == 0) begin
+        bypass_first_new = bypass_position;
+        bypass_first_new_edge = dm_offered;
+      end
+    end else begin
+      if (bypass_first_new > 0)
+        fail($sformatf("demapper beat %0d carries the old BYPASS after element %0d from w+4 carried the new one",
+                       dm_next, bypass_first_new));
+      else if (ready_break == 0 || ready_break > bypass_edge + 5)
+        fail($sformatf("demapper beat %0d, offered at w+%0d, carries the old BYPASS with dm_ready high since the core reset",
+                       dm_next, dm_offered - bypass_edge));
+      else if (bypass_position > BypassHeld)
+        fail($sformatf("demapper beat %0d is element %0d from edge w+4 = %0d and still carries the old BYPASS",
+                       dm_next, bypass_position, bypass_edge + 4));
+      bypass_last_old = bypass_position;
+    end
+  endtask
+
   // demapper stream
   task automatic check_dm();
     logic [151:0] line;
@@ -569,6 +681,12 @@
     longint       latency;
 
     seen = {dm_first, dm_carrier, dm_subframe, dm_symbol, dm_tone, dm_data};
+    if (dm_valid === 1'b1 && !dm_holding)
+      dm_offered = cycle - 1;
+    if (!core_running)
+      ready_break = 0;
+    else if (dm_ready !== 1'b1 && ready_break == 0)
+      ready_break = cycle;
 
     // A core reset may drop a held beat, so the hold rule is off while the reset reaches the port.
     if (dm_holding && core_running && (dm_valid !== 1'b1 || seen !== dm_held))
@@ -582,7 +700,9 @@
 
     if (dm_valid === 1'b1 && dm_ready === 1'b1 && dm_next < dm_total) begin
       line = dm_lines[dm_next];
-      if (seen !== {line[149:140], line[138:0]}) begin
+      if (line[150]) begin
+        check_bypass_element(line, seen);
+      end else if (seen !== {line[149:140], line[138:0]}) begin
         fail($sformatf("demapper beat %0d: expected first %b carrier %0d subframe %0d symbol %0d tone %0d data %h",
                        dm_next, line[149], line[148], line[147:144], line[143:140], line[138:128], line[127:0]));
         fail($sformatf("demapper beat %0d:      got first %b carrier %0d subframe %0d symbol %0d tone %0d data %h",
@@ -744,6 +864,8 @@
 
   task automatic step_write();
     if (s_axi_bvalid === 1'b1 && write_waiting) begin
+      if (!response_seen && op_address == ControlAddress && s_axi_wstrb[0])
+        bypass_change(cycle - 2, op_data[3], "CONTROL write");
       if (s_axi_bready === 1'b1) begin
         write_waiting = 1'b0;
         write_busy = 1'b0;
@@ -890,6 +1012,10 @@
     if (erased_wraps > 0 || erased_top_reads > 0)
       $display("ERASED wrapped from 0xFFFFFFFF to 0 at %0d edges, and %0d reads returned 0xFFFFFFFF",
                erased_wraps, erased_top_reads);
+    bypass_report();
+    if (bypass_changes > 0)
+      $display("BYPASS changed %0d times, %0d elements judged by the change-over rules",
+               bypass_changes, bypass_elements);
 
     if (errors == 0) begin
       $display("BENCH PASS");
diff -ruN a/tb/unit/axi_regs_tb.sv b/tb/unit/axi_regs_tb.sv
--- a/tb/unit/axi_regs_tb.sv
+++ b/tb/unit/axi_regs_tb.sv
@@ -3,7 +3,7 @@
 
   localparam int LANES = 8;
   localparam int MajorRelease = 2;
-  localparam int LayoutRevision = 0;
+  localparam int LayoutRevision = 1;
 
   logic clk = 1'b0;
   logic axi_clk = 1'b0;
@@ -47,6 +47,7 @@
   logic [1:0][3:0][7:0] cfg_invn;
   logic [1:0][7:0]      cfg_erase;
   logic [2:0]           cfg_avg_shift;
+  logic                 cfg_bypass;
   logic                 clear_req;
   logic                 clear_ack = 1'b0;
   logic [31:0]          stat_estimated = '0;
@@ -90,6 +91,7 @@
     .cfg_invn         (cfg_invn),
     .cfg_erase        (cfg_erase),
     .cfg_avg_shift    (cfg_avg_shift),
+    .cfg_bypass       (cfg_bypass),
     .clear_req (clear_req),
     .clear_ack (clear_ack),
     .stat_estimated   (stat_estimated),
@@ -190,6 +192,8 @@
     end
     if (cfg_avg_shift !== expected[12'h010][2:0])
       fail($sformatf("cfg_avg_shift = %0d", cfg_avg_shift));
+    if (cfg_bypass !== expected[12'h010][3])
+      fail($sformatf("cfg_bypass = %b", cfg_bypass));
   endtask
 
   // map clear as the core answers it
@@ -375,7 +379,7 @@
   logic [31:0] data;
 
   initial begin
-    writable[12'h010] = 32'h7;
+    writable[12'h010] = 32'hF;
     for (int c = 0; c < 2; c++) begin
       logic [11:0] base;
       base = 12'h100 + 12'(c) * 12'h040;
diff -ruN a/tb/unit/weighting_tb.sv b/tb/unit/weighting_tb.sv
--- a/tb/unit/weighting_tb.sv
+++ b/tb/unit/weighting_tb.sv
@@ -84,6 +84,7 @@
   logic [7:0]       pm_rd_addr;
   logic [7:0][63:0] pm_rd_data;
   logic [7:0]       map_valid;
+  logic             cfg_bypass = 1'b0;
   logic             dm_valid;
   logic             dm_ready;
   logic [127:0]     dm_data;
@@ -146,6 +147,7 @@
     .pm_rd_addr      (pm_rd_addr),
     .pm_rd_data      (pm_rd_data),
     .map_valid       (map_valid),
+    .cfg_bypass      (cfg_bypass),
     .dm_valid        (dm_valid),
     .dm_ready        (dm_ready),
     .dm_data         (dm_data),
@@ -185,6 +187,7 @@
   int  valid_percent = 100;
   int  release_mode = 0;
   int  phase_cycle = 0;
+  int  bypass_toggle = 0;
 
   // coverage counters
   int conflicts = 0;
@@ -200,6 +203,14 @@
   int unity_low_seen = 0;
   int dc_edge_seen = 0;
   int no_power_seen = 0;
+  int bypassed_seen = 0;
+  int bypass_edges_seen = 0;
+
+  // cfg_bypass as each edge took it
+  // An element takes the bit at the seventh edge after the edge that issues its read. The bench
+  // sees rd_issue high one edge after that, so it looks six edges on from there.
+  localparam int BypassStage = 6;
+  bit bypass_history [int];
 
   task automatic fail(input string message);
     errors++;
@@ -632,6 +643,13 @@
           end
           expected = expected_data(element);
           note_cases(element);
+          if (bypass_history[issue_cycles[0] + BypassStage]) begin
+            for (int y = 0; y < 4; y++)
+              expected[32 * y + 24 +: 8] = 8'hFF;
+            bypassed_seen++;
+            if (!bypass_history[issue_cycles[0] + BypassStage - 1] || !bypass_history[issue_cycles[0] + BypassStage + 1])
+              bypass_edges_seen++;
+          end
           if (dm_data != expected) begin
             fail($sformatf("element %0d tone %0d: dm_data %h, expected %h", delivered, element.tone, dm_data, expected));
           end
@@ -684,6 +702,11 @@
       rd_seg_carrier <= 1'($urandom);
     end
 
+    // bypass, taken by the weighting at this edge
+    bypass_history[cycle] = cfg_bypass;
+    if (bypass_toggle > 0 && $urandom_range(1, bypass_toggle) == 1)
+      cfg_bypass <= !cfg_bypass;
+
     // demapper
     case (ready_mode)
       0: dm_ready <= 1'($urandom_range(0, 9) < 6);
@@ -833,6 +856,17 @@
     release_mode = 1;
     drain();
 
+    // bypass changing every few cycles while elements pass at full and half rate
+    start_phase("bypass", 0, 100, 1);
+    bypass_toggle = 12;
+    add_random_segments(30, 60);
+    drain();
+    start_phase("bypass toggle", 1, 100, 1);
+    add_random_segments(20, 60);
+    drain();
+    bypass_toggle = 0;
+    cfg_bypass <= 1'b0;
+
     // core reset in mid-traffic, then traffic from the first cycle after it
     start_phase("reset", 0, 100, 1);
     add_random_segments(20, 40);
@@ -858,6 +892,10 @@
     if (write_delay_least != 4) begin
       fail($sformatf("fastest write took %0d cycles after the transfer", write_delay_least));
     end
+    $display("bypassed %0d, of them %0d beside a change of the bit", bypassed_seen, bypass_edges_seen);
+    if (bypassed_seen == 0 || bypass_edges_seen == 0) begin
+      fail("no element was bypassed beside a change of the bit");
+    end
     if (hits_seen == 0 || dc_edge_seen == 0 || no_power_seen == 0 || erase_seen == 0 || erase_edge_seen == 0 || table_seen == 0 || table_top_seen == 0 || low_edge_seen == 0 || unity_low_seen == 0) begin
       fail("a weight case was never reached");
     end
diff -uN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -43,7 +43,9 @@
       "+test=config +cases=tests/cases",
       "+test=neighbors +cases=tests/cases",
       "+test=sweep +cases=tests/cases",
-      "+test=axi +cases=tests/cases"
+      "+test=axi +cases=tests/cases",
+      "+test=bypass +cases=tests/cases",
+      "+test=bypass_resets +cases=tests/cases"
     ]
   },
   "spec": "doc/spec.rst",
