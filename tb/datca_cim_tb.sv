// Self-checking top-level testbench: replays one case of tests/cases against datca_cim.
module datca_cim_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int FftDepth = 1 << 18;
  localparam int EqDepth = 1 << 18;
  localparam int DmDepth = 1 << 18;
  localparam int AxiDepth = 1 << 12;
  localparam int Tags = 140;

  // Edge 16 releases both reset pins, so edge 19 is cycle 0 and axi_clk rises on even cycles.
  // The port registers leave reset at that edge, so the readies are first seen high at cycle 1.
  localparam longint ReleaseEdge = 16;
  localparam longint StartEdge = ReleaseEdge + 3;

  localparam longint QuietCycles = 200000;
  localparam longint SymbolCycles = 105315;
  localparam longint AxiTimeoutCycles = 512;
  localparam longint DrainCycles = 64;
  localparam int MessageLimit = 20;

  // Accepting edge to transfer edge for a unity element entering an empty block:
  // four input steps (pin register, hit decode, buffer write, release pointer),
  // at most ten from read issue to the dm_data register, and the transfer edge.
  localparam longint LatencyBound = 15;

  // The sequencer stops releasing while it hands the map to an estimation, which
  // the specification does not time, so elements this close to a possible start are not checked.
  localparam longint HandoverCycles = 16;

  localparam logic [11:0] ErrorsAddress = 12'h028;
  localparam logic [11:0] ErasedAddress = 12'h030;

  // ports
  logic         clk;
  logic         axi_clk;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;

  logic         fft_valid = 1'b0;
  logic         fft_ready;
  logic [127:0] fft_data;
  logic         fft_first;
  logic         fft_carrier;
  logic [3:0]   fft_subframe;
  logic [3:0]   fft_symbol;

  logic         eq_valid = 1'b0;
  logic         eq_ready;
  logic [103:0] eq_data;
  logic         eq_first;
  logic         eq_empty;
  logic         eq_carrier;
  logic [3:0]   eq_subframe;
  logic [3:0]   eq_symbol;
  logic [10:0]  eq_tone;

  logic         dm_valid;
  logic         dm_ready = 1'b1;
  logic [127:0] dm_data;
  logic         dm_first;
  logic         dm_carrier;
  logic [3:0]   dm_subframe;
  logic [3:0]   dm_symbol;
  logic [10:0]  dm_tone;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  datca_cim dut (.*);

  // clocks
  real    period_ns = 0.6779;
  longint clk_edges = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns - period_ns / 2.0);
      clk_edges = clk_edges + 1;
      axi_clk = clk_edges[0];
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // case files
  logic [171:0] fft_lines [FftDepth];
  logic [159:0] eq_lines [EqDepth];
  logic [151:0] dm_lines [DmDepth];
  logic [111:0] axi_lines [AxiDepth];

  string  test_name;
  string  case_dir;
  int     fft_total;
  int     eq_total;
  int     dm_total;
  int     axi_total;
  longint cycle_limit;

  // run state
  longint cycle = -StartEdge;
  int     errors = 0;
  bit     ended = 1'b0;
  longint last_activity = 0;
  bit     draining = 1'b0;
  longint drain_end;

  // reset observation
  logic [2:0] core_pin_history = 3'b111;
  logic [2:0] axi_pin_history = 3'b111;
  bit         core_in_reset;
  bit         core_running;
  bit         core_was_running = 1'b0;
  bit         core_seen_reset = 1'b0;
  bit         axi_in_reset;
  bit         axi_running;
  bit         axi_seen_reset = 1'b0;
  int         core_resets = 0;
  longint     axi_edges = 0;

  // stream positions
  int         fft_next = 0;
  int         eq_next = 0;
  int         dm_next = 0;
  int         eq_elements = 0;
  int         dm_elements = 0;
  logic [7:0] fft_tag = 8'hFF;
  int         fft_tones = 0;
  logic [3:0] eq_segment_symbol = 4'hF;
  bit         extra_reported = 1'b0;

  // dm hold check
  bit           dm_holding = 1'b0;
  logic [148:0] dm_held;

  // latency of unity elements
  longint accept_cycle [EqDepth];
  int     accept_ready_lows [EqDepth];
  int     accept_resets [EqDepth];
  bit     latency_applies [EqDepth];
  int     dm_ready_lows = 0;
  bit     crs_open [Tags];
  longint handover_cycle = -1000;
  int     latency_checked = 0;
  longint latency_worst = 0;

  // release of CRS symbols, by tag index 14 * subframe + symbol
  longint last_fft_cycle [Tags];
  longint first_dm_cycle [Tags];
  longint last_dm_cycle [Tags];
  longint gap_at_first [Tags];
  longint gap_at_last [Tags];
  longint gap_cycles = 0;

  // ERASED as the bench counts it
  logic [31:0] erased_count = '0;
  logic [31:0] erased_next = '0;
  bit          erased_now = 1'b0;
  bit          erased_after_handshake = 1'b0;
  logic [31:0] erased_expected;
  int          erased_reads = 0;
  int          erased_at_handshake = 0;
  int          erased_after = 0;
  int          erased_wraps = 0;
  int          erased_top_reads = 0;

  // counter loads, carried out by the boundary bench
  bit          load_now = 1'b0;
  bit          load_taken = 1'b0;
  logic [11:0] load_address;
  logic [31:0] load_value;

  // dm_ready pattern
  int          dm_pattern = 0;
  logic [15:0] lfsr = 16'hACE1;

  // AXI operations
  typedef enum int {OpFetch, OpWrite, OpRead, OpCoreReset, OpAxiReset, OpDone} op_state_t;

  op_state_t   op_state = OpFetch;
  int          op_index = 0;
  int          op_code;
  logic [11:0] op_address;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  longint      op_cycle;
  longint      op_started;
  int          op_count;
  int          write_count = 0;
  int          response_count = 0;
  int          write_order;
  bit          slow_ready;
  bit          aw_done;
  bit          w_done;
  bit          ar_done;
  bit          response_seen;
  bit          write_waiting = 1'b0;
  bit          read_waiting = 1'b0;
  bit          write_busy = 1'b0;
  bit          read_busy = 1'b0;
  int          bvalid_wait = 0;
  int          rvalid_wait = 0;
  bit          bvalid_holding = 1'b0;
  logic [1:0]  bresp_held;
  bit          rvalid_holding = 1'b0;
  logic [33:0] rvalid_held;

  function automatic bit is_crs(input logic [3:0] symbol);
    return symbol == 4'd0 || symbol == 4'd4 || symbol == 4'd7 || symbol == 4'd11;
  endfunction

  function automatic int tag_index(input logic [3:0] subframe, input logic [3:0] symbol);
    return 14 * int'(subframe) + int'(symbol);
  endfunction

  function automatic bit is_later(input int tag, input int than);
    int distance;
    distance = (tag - than + Tags) % Tags;
    return distance >= 1 && distance <= 69;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= MessageLimit || ended)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == MessageLimit + 1)
      $display("ERROR cycle %0d: further errors are counted, not printed until the end", cycle);
  endtask

  // loading
  task automatic load_file(input string name, output bit found);
    int fd;
    fd = $fopen({case_dir, "/", test_name, "/", name}, "r");
    found = fd != 0;
    if (found)
      $fclose(fd);
    else
      fail($sformatf("cannot open %s/%s/%s", case_dir, test_name, name));
  endtask

  task automatic load_case();
    bit     found;
    longint latest;
    longint reset_cycles;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");

    // Release 1.3.1's cases sit in its own copy, which runs from the
    // project's root beside the frozen ones.
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "build/metal/tests/cases";

    foreach (fft_lines[i])
      fft_lines[i] = '1;
    foreach (eq_lines[i])
      eq_lines[i] = '1;
    foreach (dm_lines[i])
      dm_lines[i] = '1;
    foreach (axi_lines[i])
      axi_lines[i] = '1;

    load_file("fft.hex", found);
    if (found)
      $readmemh({case_dir, "/", test_name, "/fft.hex"}, fft_lines);
    load_file("eq.hex", found);
    if (found)
      $readmemh({case_dir, "/", test_name, "/eq.hex"}, eq_lines);
    load_file("dm.hex", found);
    if (found)
      $readmemh({case_dir, "/", test_name, "/dm.hex"}, dm_lines);
    load_file("axi.hex", found);
    if (found)
      $readmemh({case_dir, "/", test_name, "/axi.hex"}, axi_lines);

    fft_total = 0;
    while (fft_total < FftDepth && fft_lines[fft_total] !== '1)
      fft_total = fft_total + 1;
    eq_total = 0;
    while (eq_total < EqDepth && eq_lines[eq_total] !== '1)
      eq_total = eq_total + 1;
    dm_total = 0;
    while (dm_total < DmDepth && dm_lines[dm_total] !== '1)
      dm_total = dm_total + 1;
    axi_total = 0;
    while (axi_total < AxiDepth && axi_lines[axi_total] !== '1)
      axi_total = axi_total + 1;

    // Limit: the latest cycle in the files, two symbol times, four cycles a beat and twice every reset pulse.
    latest = 0;
    reset_cycles = 0;
    if (fft_total > 0)
      latest = longint'(fft_lines[fft_total - 1][171:140]);
    if (eq_total > 0 && longint'(eq_lines[eq_total - 1][159:128]) > latest)
      latest = longint'(eq_lines[eq_total - 1][159:128]);
    for (int i = 0; i < axi_total; i++) begin
      if (longint'(axi_lines[i][111:80]) > latest)
        latest = longint'(axi_lines[i][111:80]);
      if (axi_lines[i][79:76] == 4'd3 || axi_lines[i][79:76] == 4'd4)
        reset_cycles = reset_cycles + 2 * longint'(axi_lines[i][63:32]);
    end
    cycle_limit = latest + 2 * SymbolCycles + 4 * (longint'(eq_total) + longint'(dm_total)) + 2 * reset_cycles;

    for (int i = 0; i < Tags; i++) begin
      last_fft_cycle[i] = -1;
      first_dm_cycle[i] = -1;
      last_dm_cycle[i] = -1;
      crs_open[i] = 1'b0;
    end

    $display("case %s: %0d FFT beats, %0d equalizer beats, %0d demapper beats, %0d AXI operations, limit cycle %0d",
             test_name, fft_total, eq_total, dm_total, axi_total, cycle_limit);
  endtask

  initial begin
    load_case();
  end

  // reset pins as the synchronizers see them
  // A pin sampled at one edge reaches the port registers three edges later.
  task automatic observe_core_reset();
    core_in_reset = clk_edges > 3 && !core_pin_history[2];
    core_running = clk_edges > 3 && core_pin_history[2];
    core_pin_history = {core_pin_history[1:0], rst_n};
    if (core_in_reset)
      core_seen_reset = 1'b1;

    // Whatever the block held when the reset came is gone, so later elements count afresh.
    if (core_running && !core_was_running) begin
      dm_elements = eq_elements;
      for (int i = 0; i < Tags; i++)
        crs_open[i] = 1'b0;
    end
    core_was_running = core_running;
  endtask

  task automatic observe_axi_reset();
    if (axi_edges > 3 && axi_rst_n === 1'b0 && axi_pin_history[0])
      bypass_change(cycle + 4, 1'b0, "AXI reset");
    axi_in_reset = axi_edges > 3 && !axi_pin_history[2];
    axi_running = axi_edges > 3 && axi_pin_history[2];
    axi_pin_history = {axi_pin_history[1:0], axi_rst_n};
    if (axi_in_reset)
      axi_seen_reset = 1'b1;
  endtask

  // ERASED after this edge and after the next
  // The core's registers are in reset at an edge when the pin was low two edges before, one edge
  // ahead of its ports. core_pin_history already holds the pin at this edge.
  task automatic count_erased();
    bit in_reset;
    bit erasing;

    in_reset = !core_pin_history[2];
    if (!in_reset && erased_now && erased_count == '1)
      erased_wraps = erased_wraps + 1;
    erased_count = in_reset ? 32'd0 : erased_count + erased_now;

    erasing = 1'b0;
    if (dm_valid === 1'b1 && dm_ready === 1'b1)
      for (int y = 0; y < 4; y++)
        if (dm_data[32 * y + 24 +: 8] === 8'd0)
          erasing = 1'b1;
    erased_now = erasing && !in_reset;
    erased_next = !core_pin_history[1] ? 32'd0 : erased_count + erased_now;

    if (erased_after_handshake && erased_now)
      erased_after = erased_after + 1;
    erased_after_handshake = 1'b0;
  endtask

  // control outputs of the core
  task automatic check_core_outputs();
    if (core_in_reset) begin
      if (fft_ready !== 1'b0)
        fail("fft_ready is not low during a core reset");
      if (eq_ready !== 1'b0)
        fail("eq_ready is not low during a core reset");
      if (dm_valid !== 1'b0)
        fail("dm_valid is not low during a core reset");
    end

    if (core_running && fft_ready !== 1'b1)
      fail("fft_ready is not high out of reset");

    if ($isunknown({fft_ready, eq_ready, dm_valid}))
      fail($sformatf("unknown control output: fft_ready %b eq_ready %b dm_valid %b", fft_ready, eq_ready, dm_valid));
  endtask

  // AXI handshake rules, at axi_clk edges
  task automatic check_axi_outputs();
    if (axi_in_reset && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail("an AXI ready is not low during an AXI reset");

    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("unknown AXI control output");

    if (axi_running && !write_busy && (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1))
      fail("s_axi_awready or s_axi_wready low with no write held or answered");
    if (axi_running && !read_busy && s_axi_arready !== 1'b1)
      fail("s_axi_arready low with no read answered");

    // one write at a time
    if (op_state == OpWrite && aw_done && s_axi_awready !== 1'b0)
      fail("s_axi_awready high while a write address is held or answered");
    if (op_state == OpWrite && w_done && s_axi_wready !== 1'b0)
      fail("s_axi_wready high while write data is held or answered");

    // responses two edges after the completing handshake
    if (bvalid_wait == 2 && s_axi_bvalid !== 1'b0)
      fail("s_axi_bvalid one edge after the write was taken");
    if (bvalid_wait == 1 && s_axi_bvalid !== 1'b1)
      fail("no s_axi_bvalid two edges after the write was taken");
    if (rvalid_wait == 2 && s_axi_rvalid !== 1'b0)
      fail("s_axi_rvalid one edge after the read was taken");
    if (rvalid_wait == 1 && s_axi_rvalid !== 1'b1)
      fail("no s_axi_rvalid two edges after the read was taken");
    if (bvalid_wait > 0)
      bvalid_wait = bvalid_wait - 1;
    if (rvalid_wait > 0)
      rvalid_wait = rvalid_wait - 1;

    if (bvalid_holding && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_held))
      fail("s_axi_bvalid or s_axi_bresp changed before s_axi_bready");
    if (rvalid_holding && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== rvalid_held))
      fail("s_axi_rvalid, s_axi_rresp or s_axi_rdata changed before s_axi_rready");

    if (s_axi_bvalid === 1'b1 && !write_waiting)
      fail("s_axi_bvalid without a write to answer");
    if (s_axi_rvalid === 1'b1 && !read_waiting)
      fail("s_axi_rvalid without a read to answer");

    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && s_axi_bresp !== 2'b00)
      fail($sformatf("write response %b, not OKAY", s_axi_bresp));
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && s_axi_rresp !== 2'b00)
      fail($sformatf("read response %b, not OKAY", s_axi_rresp));

    bvalid_holding = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    bresp_held = s_axi_bresp;
    rvalid_holding = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    rvalid_held = {s_axi_rresp, s_axi_rdata};
  endtask

  // FFT stream
  task automatic drive_fft();
    logic [171:0] line;
    int           tag;

    if (fft_valid === 1'b1 && fft_ready === 1'b1) begin
      line = fft_lines[fft_next];
      if (line[137]) begin
        fft_tag = {line[135:132], line[131:128]};
        fft_tones = 0;
      end
      fft_tones = fft_tones + 1;
      tag = tag_index(fft_tag[7:4], fft_tag[3:0]);
      if (tag < Tags && is_crs(fft_tag[3:0])) begin
        last_fft_cycle[tag] = cycle;
        crs_open[tag] = 1'b1;
        if (fft_tones == 1200)
          handover_cycle = cycle;
      end
      fft_next = fft_next + 1;
      last_activity = cycle;
    end

    if (fft_next < fft_total && longint'(fft_lines[fft_next][171:140]) <= cycle + 1) begin
      line = fft_lines[fft_next];
      fft_valid <= 1'b1;
      fft_first <= line[137];
      fft_carrier <= line[136];
      fft_subframe <= line[135:132];
      fft_symbol <= line[131:128];
      fft_data <= line[127:0];
    end else begin
      fft_valid <= 1'b0;
      fft_first <= 1'bx;
      fft_carrier <= 1'bx;
      fft_subframe <= 'x;
      fft_symbol <= 'x;
      fft_data <= 'x;
    end
  endtask

  // equalizer stream
  task automatic drive_eq();
    logic [159:0] line;
    int           tag;

    if (eq_valid === 1'b1 && eq_ready === 1'b1) begin
      line = eq_lines[eq_next];

      // A segment later than an open CRS record passes it, which may start an estimation.
      if (line[126]) begin
        eq_segment_symbol = line[119:116];
        tag = tag_index(line[123:120], line[119:116]);
        for (int i = 0; i < Tags; i++) begin
          if (crs_open[i] && is_later(tag, i)) begin
            crs_open[i] = 1'b0;
            handover_cycle = cycle;
          end
        end
      end

      if (!(line[126] && line[125])) begin
        accept_cycle[eq_elements] = cycle;
        accept_ready_lows[eq_elements] = dm_ready_lows;
        accept_resets[eq_elements] = core_resets;
        latency_applies[eq_elements] = core_running && dm_elements == eq_elements && !is_crs(eq_segment_symbol)
                                       && cycle - handover_cycle > HandoverCycles;
        eq_elements = eq_elements + 1;
      end
      eq_next = eq_next + 1;
      last_activity = cycle;
    end

    if (eq_next < eq_total && longint'(eq_lines[eq_next][159:128]) <= cycle + 1) begin
      line = eq_lines[eq_next];
      eq_valid <= 1'b1;
      eq_first <= line[126];
      eq_empty <= line[125];
      eq_carrier <= line[124];
      eq_subframe <= line[123:120];
      eq_symbol <= line[119:116];
      eq_tone <= line[114:104];
      eq_data <= line[103:0];
    end else begin
      eq_valid <= 1'b0;
      eq_first <= 1'bx;
      eq_empty <= 1'bx;
      eq_carrier <= 1'bx;
      eq_subframe <= 'x;
      eq_symbol <= 'x;
      eq_tone <= 'x;
      eq_data <= 'x;
    end
  endtask

  // weighting bypass
  // The bench follows BYPASS through CONTROL writes and AXI resets. A dm.hex line with bit 150 set
  // holds the element's weights with the bit clear, and the element may leave with those or with 255
  // in every layer, by the change-over rules around edge w of the change.
  localparam logic [11:0] ControlAddress = 12'h010;
  localparam int          BypassHeld = 15;

  bit     bypass_value = 1'b0;
  bit     bypass_old;
  bit     bypass_open = 1'b0;
  longint bypass_edge;
  string  bypass_cause;
  int     bypass_changes = 0;
  int     bypass_position;
  int     bypass_last_old;
  int     bypass_first_new;
  longint bypass_first_new_edge;
  int     bypass_either;
  int     bypass_elements = 0;
  longint dm_offered = 0;
  // first edge since the core reset with dm_ready low, 0 while there is none
  longint ready_break = 0;

  function automatic logic [127:0] bypassed(input logic [127:0] data);
    for (int y = 0; y < 4; y++)
      data[32 * y + 24 +: 8] = 8'hFF;
    return data;
  endfunction

  task automatic bypass_report();
    if (!bypass_open)
      return;
    if (bypass_first_new > 0)
      $display("BYPASS %0d to %0d at edge %0d (%s): %0d elements from w+4 carry the old value, the first new one is element %0d from w+4, offered at w+%0d; %0d elements fit both",
               bypass_old, !bypass_old, bypass_edge, bypass_cause, bypass_last_old, bypass_first_new,
               bypass_first_new_edge - bypass_edge, bypass_either);
    else
      $display("BYPASS %0d to %0d at edge %0d (%s): no element in flight showed the change",
               bypass_old, !bypass_old, bypass_edge, bypass_cause);
  endtask

  // A change takes effect at edge w. For a write that is the edge at which s_axi_bvalid rises,
  // and for an AXI reset the third axi_clk edge after the pin falls.
  task automatic bypass_change(input longint change_edge, input bit value, input string cause);
    if (value == bypass_value)
      return;
    bypass_report();
    bypass_changes = bypass_changes + 1;
    bypass_open = 1'b1;
    bypass_edge = change_edge;
    bypass_cause = cause;
    bypass_old = bypass_value;
    bypass_value = value;
    bypass_position = 0;
    bypass_last_old = 0;
    bypass_first_new = 0;
    bypass_either = 0;
  endtask

  // An element is offered at the edge that loads it onto dm_*, one edge before the bench first sees it.
  // Before w+4 it carries the old value. From w+4 on the stream changes over once, and at most
  // 15 elements still carry the old value, or none while dm_ready has stayed high since the core
  // reset, which keeps the output queue empty behind its head. The bench takes that case only
  // when dm_ready stayed high two edges past the w+3 that the rule needs.
  task automatic check_bypass_element(input logic [151:0] line, input logic [148:0] seen);
    logic [148:0] clear;
    logic [148:0] set;
    bit           old_value;
    bit           fits_old;
    bit           fits_new;

    clear = {line[149:140], line[138:0]};
    set = {line[149:140], line[138:128], bypassed(line[127:0])};
    old_value = bypass_open ? bypass_old : bypass_value;
    fits_old = seen === (old_value ? set : clear);
    fits_new = seen === (bypass_value ? set : clear);
    bypass_elements = bypass_elements + 1;

    if (!bypass_open || dm_offered < bypass_edge + 4) begin
      if (!fits_old)
        fail($sformatf("demapper beat %0d, offered at cycle %0d, does not carry BYPASS %0d: expected data %h, got %h",
                       dm_next, dm_offered, old_value, old_value ? set[127:0] : clear[127:0], seen[127:0]));
      return;
    end

    bypass_position = bypass_position + 1;
    if (!fits_old && !fits_new) begin
      fail($sformatf("demapper beat %0d: expected data %h with BYPASS clear or %h with it set, got %h",
                     dm_next, clear[127:0], set[127:0], seen[127:0]));
    end else if (fits_old && fits_new) begin
      bypass_either = bypass_either + 1;
    end else if (fits_new) begin
      if (bypass_first_new == 0) begin
        bypass_first_new = bypass_position;
        bypass_first_new_edge = dm_offered;
      end
    end else begin
      if (bypass_first_new > 0)
        fail($sformatf("demapper beat %0d carries the old BYPASS after element %0d from w+4 carried the new one",
                       dm_next, bypass_first_new));
      else if (ready_break == 0 || ready_break > bypass_edge + 5)
        fail($sformatf("demapper beat %0d, offered at w+%0d, carries the old BYPASS with dm_ready high since the core reset",
                       dm_next, dm_offered - bypass_edge));
      else if (bypass_position > BypassHeld)
        fail($sformatf("demapper beat %0d is element %0d from edge w+4 = %0d and still carries the old BYPASS",
                       dm_next, bypass_position, bypass_edge + 4));
      bypass_last_old = bypass_position;
    end
  endtask

  // demapper stream
  task automatic check_dm();
    logic [151:0] line;
    logic [148:0] seen;
    int           tag;
    longint       latency;

    seen = {dm_first, dm_carrier, dm_subframe, dm_symbol, dm_tone, dm_data};
    if (dm_valid === 1'b1 && !dm_holding)
      dm_offered = cycle - 1;
    if (!core_running)
      ready_break = 0;
    else if (dm_ready !== 1'b1 && ready_break == 0)
      ready_break = cycle;

    // A core reset may drop a held beat, so the hold rule is off while the reset reaches the port.
    if (dm_holding && core_running && (dm_valid !== 1'b1 || seen !== dm_held))
      fail("dm_* changed while dm_valid was high and dm_ready low");

    if (dm_valid === 1'b1 && dm_next >= dm_total && !extra_reported) begin
      fail($sformatf("extra demapper beat: carrier %0d subframe %0d symbol %0d tone %0d",
                     dm_carrier, dm_subframe, dm_symbol, dm_tone));
      extra_reported = 1'b1;
    end

    if (dm_valid === 1'b1 && dm_ready === 1'b1 && dm_next < dm_total) begin
      line = dm_lines[dm_next];
      if (line[150]) begin
        check_bypass_element(line, seen);
      end else if (seen !== {line[149:140], line[138:0]}) begin
        fail($sformatf("demapper beat %0d: expected first %b carrier %0d subframe %0d symbol %0d tone %0d data %h",
                       dm_next, line[149], line[148], line[147:144], line[143:140], line[138:128], line[127:0]));
        fail($sformatf("demapper beat %0d:      got first %b carrier %0d subframe %0d symbol %0d tone %0d data %h",
                       dm_next, dm_first, dm_carrier, dm_subframe, dm_symbol, dm_tone, dm_data));
      end
      dm_next = dm_next + 1;
      last_activity = cycle;

      if (dm_elements < eq_elements) begin
        latency = cycle - accept_cycle[dm_elements];
        if (latency_applies[dm_elements] && accept_ready_lows[dm_elements] == dm_ready_lows
            && accept_resets[dm_elements] == core_resets) begin
          latency_checked = latency_checked + 1;
          if (latency > latency_worst)
            latency_worst = latency;
          if (latency > LatencyBound)
            fail($sformatf("unity element %0d took %0d cycles through an empty block, bound %0d",
                           dm_elements, latency, LatencyBound));
        end
      end
      dm_elements = dm_elements + 1;

      tag = tag_index(dm_subframe, dm_symbol);
      if (tag < Tags && is_crs(dm_symbol)) begin
        if (first_dm_cycle[tag] < 0) begin
          first_dm_cycle[tag] = cycle;
          gap_at_first[tag] = gap_cycles;
        end
        last_dm_cycle[tag] = cycle;
        gap_at_last[tag] = gap_cycles;
      end
    end

    if (dm_ready === 1'b1 && dm_valid === 1'b0)
      gap_cycles = gap_cycles + 1;
    if (dm_ready !== 1'b1)
      dm_ready_lows = dm_ready_lows + 1;

    dm_holding = dm_valid === 1'b1 && dm_ready !== 1'b1;
    dm_held = seen;
  endtask

  // dm_ready for the next edge
  task automatic drive_dm_ready();
    longint next_cycle;
    next_cycle = cycle + 1;
    case (dm_pattern)
      1: dm_ready <= next_cycle % 2 == 0;
      2: dm_ready <= next_cycle % 400 < 200;
      3: begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        dm_ready <= lfsr[0];
      end
      default: dm_ready <= 1'b1;
    endcase
  endtask

  // AXI operations
  task automatic finish_op();
    op_index = op_index + 1;
    op_state = OpFetch;
    last_activity = cycle;
  endtask

  task automatic start_write();
    write_order = write_count % 3;
    write_count = write_count + 1;
    slow_ready = response_count % 2 == 1;
    response_count = response_count + 1;
    aw_done = 1'b0;
    w_done = 1'b0;
    response_seen = 1'b0;
    s_axi_awaddr <= op_address;
    s_axi_wdata <= op_data;
    s_axi_wstrb <= op_mask[3:0] == 4'h0 ? 4'hF : op_mask[3:0];
    s_axi_awvalid <= write_order != 2;
    s_axi_wvalid <= write_order != 1;
    s_axi_bready <= !slow_ready;
    op_state = OpWrite;
  endtask

  task automatic start_read();
    slow_ready = response_count % 2 == 1;
    response_count = response_count + 1;
    ar_done = 1'b0;
    response_seen = 1'b0;
    s_axi_araddr <= op_address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= !slow_ready;
    op_state = OpRead;
  endtask

  task automatic fetch_op(input bit axi_edge);
    logic [111:0] line;

    if (op_index >= axi_total) begin
      op_state = OpDone;
      return;
    end

    line = axi_lines[op_index];
    op_cycle = longint'(line[111:80]);
    op_code = int'(line[79:76]);
    op_address = line[75:64];
    op_data = line[63:32];
    op_mask = line[31:0];
    op_started = cycle;

    case (op_code)
      0: begin
        op_index = op_index + 1;
        op_state = OpDone;
      end
      3: if (op_cycle <= cycle + 1) begin
        rst_n <= 1'b0;
        core_resets = core_resets + 1;
        op_count = op_data == 0 ? 1 : int'(op_data);
        op_state = OpCoreReset;
        last_activity = cycle;
      end
      5: if (op_cycle <= cycle + 1) begin
        dm_pattern = int'(op_data);
        lfsr = 16'hACE1;
        if (op_data > 3)
          fail($sformatf("unknown dm_ready pattern %0d", op_data));
        finish_op();
      end
      8: if (op_cycle <= cycle + 1) begin
        if (op_address != ErrorsAddress && op_address != ErasedAddress)
          fail($sformatf("operation 8 in line %0d loads 0x%03h, not ERRORS or ERASED", op_index, op_address));
        load_address = op_address;
        load_value = op_data;
        load_now = 1'b1;
        load_taken = 1'b0;
        if (op_address == ErasedAddress)
          erased_count = op_data;
        finish_op();
      end
      1, 2, 4, 6, 7: if (axi_edge && op_cycle <= cycle + 2) begin
        last_activity = cycle;
        if (op_code == 1) begin
          start_write();
        end else if (op_code == 4) begin
          axi_rst_n <= 1'b0;
          op_count = op_data == 0 ? 1 : int'(op_data);
          op_state = OpAxiReset;
        end else begin
          if (op_code == 7 && op_address != ErasedAddress)
            fail($sformatf("operation 7 in line %0d reads 0x%03h, not ERASED", op_index, op_address));
          start_read();
        end
      end
      default: begin
        fail($sformatf("unknown AXI operation %0d in line %0d", op_code, op_index));
        finish_op();
      end
    endcase
  endtask

  task automatic step_write();
    if (s_axi_bvalid === 1'b1 && write_waiting) begin
      if (!response_seen && op_address == ControlAddress && s_axi_wstrb[0])
        bypass_change(cycle - 2, op_data[3], "CONTROL write");
      if (s_axi_bready === 1'b1) begin
        write_waiting = 1'b0;
        write_busy = 1'b0;
        s_axi_bready <= 1'b1;
        finish_op();
        return;
      end
      response_seen = 1'b1;
    end

    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
      aw_done = 1'b1;
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
      w_done = 1'b1;
    if (aw_done || w_done)
      write_busy = 1'b1;
    if (aw_done && w_done && !write_waiting) begin
      write_waiting = 1'b1;
      bvalid_wait = 2;
    end

    s_axi_awvalid <= !aw_done && (write_order != 2 || w_done);
    s_axi_wvalid <= !w_done && (write_order != 1 || aw_done);
    if (response_seen)
      s_axi_bready <= 1'b1;
  endtask

  task automatic step_read();
    if (s_axi_rvalid === 1'b1 && read_waiting) begin
      if (s_axi_rready === 1'b1) begin
        read_waiting = 1'b0;
        read_busy = 1'b0;
        s_axi_rready <= 1'b1;
        if (op_code == 6)
          $display("FIGURE estimate_cycles %0d", s_axi_rdata);
        else if (op_code == 2 && (s_axi_rdata & op_mask) !== (op_data & op_mask))
          fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                         op_address, s_axi_rdata, op_data, op_mask));
        if (op_address == ErasedAddress) begin
          erased_reads = erased_reads + 1;
          if (s_axi_rdata !== erased_expected)
            fail($sformatf("read of ERASED gave 0x%08h, the bench counts 0x%08h at its address handshake",
                           s_axi_rdata, erased_expected));
          if (erased_expected == '1)
            erased_top_reads = erased_top_reads + 1;
        end
        finish_op();
        return;
      end
      response_seen = 1'b1;
    end

    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      ar_done = 1'b1;
      read_waiting = 1'b1;
      read_busy = 1'b1;
      rvalid_wait = 2;
      if (op_address == ErasedAddress) begin
        erased_expected = erased_next;
        erased_at_handshake = erased_at_handshake + int'(erased_now);
        erased_after_handshake = 1'b1;
      end
    end

    s_axi_arvalid <= !ar_done;
    if (response_seen)
      s_axi_rready <= 1'b1;
  endtask

  task automatic run_ops(input bit axi_edge);
    case (op_state)
      OpWrite: if (axi_edge) step_write();
      OpRead: if (axi_edge) step_read();
      OpCoreReset: begin
        op_count = op_count - 1;
        if (op_count <= 0) begin
          rst_n <= 1'b1;
          finish_op();
        end
      end
      OpAxiReset: if (axi_edge) begin
        op_count = op_count - 1;
        if (op_count <= 0) begin
          axi_rst_n <= 1'b1;
          finish_op();
        end
      end
      default: ;
    endcase

    if ((op_state == OpWrite || op_state == OpRead) && cycle - op_started > AxiTimeoutCycles) begin
      fail($sformatf("AXI operation %0d at 0x%03h got no response", op_index, op_address));
      end_run();
    end

    if (op_state == OpFetch)
      fetch_op(axi_edge);
  endtask

  // end of the run
  task automatic end_run();
    longint release_worst;
    longint release_gaps;
    int     released;

    if (ended)
      return;
    ended = 1'b1;

    if (dm_next < dm_total)
      fail($sformatf("%0d demapper beats missing, first expected beat %0d", dm_total - dm_next, dm_next));
    if (extra_reported)
      fail("the block offered demapper beats beyond the expected list");
    if (fft_next < fft_total)
      fail($sformatf("%0d FFT beats not taken", fft_total - fft_next));
    if (eq_next < eq_total)
      fail($sformatf("%0d equalizer beats not taken", eq_total - eq_next));
    if (op_state != OpDone)
      fail($sformatf("AXI operations stopped at line %0d", op_index));

    release_worst = 0;
    release_gaps = 0;
    released = 0;
    for (int i = 0; i < Tags; i++) begin
      if (last_dm_cycle[i] >= 0 && last_fft_cycle[i] >= 0 && last_dm_cycle[i] > last_fft_cycle[i]) begin
        released = released + 1;
        if (last_dm_cycle[i] - last_fft_cycle[i] > release_worst)
          release_worst = last_dm_cycle[i] - last_fft_cycle[i];
        release_gaps = release_gaps + gap_at_last[i] - gap_at_first[i];
      end
    end

    $display("FFT beats %0d of %0d, equalizer beats %0d of %0d, demapper beats %0d of %0d, AXI operations %0d of %0d, cycles %0d",
             fft_next, fft_total, eq_next, eq_total, dm_next, dm_total, op_index, axi_total, cycle);
    if (released > 0) begin
      $display("FIGURE release_cycles %0d", release_worst);
      $display("FIGURE release_gap_cycles %0d", release_gaps);
    end
    if (latency_checked > 0)
      $display("FIGURE unity_latency_cycles %0d", latency_worst);
    if (erased_reads > 0)
      $display("ERASED reads %0d, an erasing transfer at %0d of their address handshakes and at %0d edges after one",
               erased_reads, erased_at_handshake, erased_after);
    if (erased_wraps > 0 || erased_top_reads > 0)
      $display("ERASED wrapped from 0xFFFFFFFF to 0 at %0d edges, and %0d reads returned 0xFFFFFFFF",
               erased_wraps, erased_top_reads);
    bypass_report();
    if (bypass_changes > 0)
      $display("BYPASS changed %0d times, %0d elements judged by the change-over rules",
               bypass_changes, bypass_elements);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic watch();
    if (!draining && op_state == OpDone && fft_next == fft_total && eq_next == eq_total && dm_next >= dm_total) begin
      draining = 1'b1;
      drain_end = cycle + DrainCycles;
    end
    if (draining && cycle >= drain_end)
      end_run();

    if (cycle - last_activity >= QuietCycles) begin
      fail($sformatf("nothing happened for %0d cycles", QuietCycles));
      end_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("the case ran past its limit of %0d cycles", cycle_limit));
      end_run();
    end
  endtask

  // every clk edge
  always @(posedge clk) begin
    bit axi_edge;

    cycle = clk_edges - StartEdge;
    axi_edge = clk_edges[0];

    // The boundary bench loads the counter between the edges.
    if (load_now) begin
      if (!load_taken)
        fail("operation 8 found nothing to load the counter, which only the boundary bench does");
      load_now = 1'b0;
    end

    observe_core_reset();
    count_erased();
    if (axi_edge) begin
      axi_edges = axi_edges + 1;
      observe_axi_reset();
    end

    // Outputs are judged only once each domain's reset has acted, since they start from any state.
    if (core_seen_reset)
      check_core_outputs();
    if (axi_edge && axi_seen_reset)
      check_axi_outputs();

    if (clk_edges == ReleaseEdge) begin
      rst_n <= 1'b1;
      axi_rst_n <= 1'b1;
    end

    if (core_seen_reset)
      check_dm();

    if (cycle >= -2) begin
      drive_fft();
      drive_eq();
      run_ops(axi_edge);
      drive_dm_ready();
      watch();
    end
  end

endmodule
