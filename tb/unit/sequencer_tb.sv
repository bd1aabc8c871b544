// Unit bench of the sequencer with simple models of its neighbors.
module sequencer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // configuration
  logic [1:0][1:0][8:0] cfg_pci = '0;

  // The AXI register block holds the residue beside each PCI.
  logic [1:0][1:0][2:0] cfg_vshift;
  for (genvar c = 0; c < 2; c++) begin : g_vshift_carrier
    for (genvar j = 0; j < 2; j++) begin : g_vshift_neighbor
      assign cfg_vshift[c][j] = 3'(cfg_pci[c][j] % 9'd6);
    end
  end
  logic [1:0][1:0]      cfg_enable = '0;
  logic [1:0][10:0]     cfg_dc = {11'd636, 11'd636};
  logic [1:0][1:0][7:0] cfg_window = {16'hFEFE, 16'hFEFE};
  logic [1:0][3:0][7:0] cfg_invn = '0;
  logic [1:0][7:0]      cfg_erase = {8'h40, 8'h40};
  logic [2:0]           cfg_avg_shift = 3'd2;
  logic                 clear_req = 1'b0;
  logic                 clear_ack;

  // FFT side
  logic       sym_start = 1'b0;
  logic       sym_carrier = 1'b0;
  logic [3:0] sym_subframe = '0;
  logic [3:0] sym_symbol = '0;
  logic       sym_complete = 1'b0;
  logic       extract_en;

  // estimation
  logic                 est_start;
  logic [1:0][1:0]      est_enable;
  logic [1:0][1:0][7:0] est_window;
  logic                 est_clear;
  logic [2:0]           est_shift;
  logic                 est_done = 1'b0;
  logic                 est_busy = 1'b0;

  // buffer
  logic            seg_start = 1'b0;
  logic            seg_empty = 1'b0;
  logic            seg_carrier = 1'b0;
  logic [3:0]      seg_subframe = '0;
  logic [3:0]      seg_symbol = '0;
  logic [12:0]     seg_ptr = '0;
  logic            seg_hold;
  logic            decode_map;
  logic [1:0]      decode_enable;
  logic [1:0][2:0] decode_vshift;
  logic [10:0]     decode_dc;
  logic            decode_l4;
  logic [12:0]     tail_ptr = '0;
  logic [12:0]     head_ptr = '0;
  logic [12:0]     rel_ptr;
  logic            rd_seg_valid;
  logic [12:0]     rd_seg_start;
  logic            rd_seg_carrier;
  logic [3:0]      rd_seg_subframe;
  logic [3:0]      rd_seg_symbol;
  logic            rd_seg_map;
  logic [3:0][7:0] rd_seg_invn;
  logic [7:0]      rd_seg_erase;
  logic            rd_seg_take = 1'b0;

  logic [31:0] stat_estimated;
  logic [31:0] stat_skipped;
  logic [31:0] stat_errors;
  logic [31:0] stat_est_cycles;

  sequencer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cfg_vshift       (cfg_vshift),
    .cfg_enable       (cfg_enable),
    .cfg_dc           (cfg_dc),
    .cfg_window       (cfg_window),
    .cfg_invn         (cfg_invn),
    .cfg_erase        (cfg_erase),
    .cfg_avg_shift    (cfg_avg_shift),
    .clear_req (clear_req),
    .clear_ack (clear_ack),
    .sym_start        (sym_start),
    .sym_carrier      (sym_carrier),
    .sym_subframe     (sym_subframe),
    .sym_symbol       (sym_symbol),
    .sym_complete     (sym_complete),
    .extract_en       (extract_en),
    .est_start        (est_start),
    .est_enable       (est_enable),
    .est_window       (est_window),
    .est_clear        (est_clear),
    .est_shift        (est_shift),
    .est_done         (est_done),
    .est_busy         (est_busy),
    .seg_start        (seg_start),
    .seg_empty        (seg_empty),
    .seg_carrier      (seg_carrier),
    .seg_subframe     (seg_subframe),
    .seg_symbol       (seg_symbol),
    .seg_ptr          (seg_ptr),
    .seg_hold         (seg_hold),
    .decode_map       (decode_map),
    .decode_enable    (decode_enable),
    .decode_vshift    (decode_vshift),
    .decode_dc        (decode_dc),
    .decode_l4        (decode_l4),
    .tail_ptr         (tail_ptr),
    .head_ptr         (head_ptr),
    .rel_ptr          (rel_ptr),
    .rd_seg_valid     (rd_seg_valid),
    .rd_seg_start     (rd_seg_start),
    .rd_seg_carrier   (rd_seg_carrier),
    .rd_seg_subframe  (rd_seg_subframe),
    .rd_seg_symbol    (rd_seg_symbol),
    .rd_seg_map       (rd_seg_map),
    .rd_seg_invn      (rd_seg_invn),
    .rd_seg_erase     (rd_seg_erase),
    .rd_seg_take      (rd_seg_take),
    .stat_estimated   (stat_estimated),
    .stat_skipped     (stat_skipped),
    .stat_errors      (stat_errors),
    .stat_est_cycles  (stat_est_cycles)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  task automatic expect_value(input string what, input longint got, input longint want);
    if (got != want)
      fail($sformatf("%s = %0d, expected %0d", what, got, want));
  endtask

  function automatic logic [12:0] next_entry(input logic [12:0] entry);
    if (entry[3:0] == 4'd11)
      return {entry[12:4] + 9'd1, 4'd0};
    else
      return {entry[12:4], entry[3:0] + 4'd1};
  endfunction

  function automatic int tag_of(input int subframe, input int symbol);
    return 14 * subframe + symbol;
  endfunction

  // Every process of the bench drives and samples on the falling edge, so
  // the design sees its changes only at the next rising edge.

  // snapshot the design should hold for each tag and carrier
  typedef struct packed {
    logic [1:0]      enable;
    logic [1:0][2:0] vshift;
    logic [10:0]     dc;
    logic [1:0][7:0] window;
    logic [3:0][7:0] invn;
    logic [7:0]      erase;
  } snapshot_t;

  snapshot_t expected_snapshot [int];

  function automatic snapshot_t current_snapshot(input int c);
    snapshot_t s;
    s.enable    = cfg_enable[c];
    s.vshift[0] = 3'(cfg_pci[c][0] % 6);
    s.vshift[1] = 3'(cfg_pci[c][1] % 6);
    s.dc        = cfg_dc[c];
    s.window    = cfg_window[c];
    s.invn      = cfg_invn[c];
    s.erase     = cfg_erase[c];
    return s;
  endfunction

  function automatic snapshot_t snapshot_of(input int tag, input int c);
    snapshot_t s;
    if (expected_snapshot.exists(2 * tag + c))
      return expected_snapshot[2 * tag + c];
    s = '0;
    return s;
  endfunction

  // FFT side
  task automatic fft_first(input int c, input int subframe, input int symbol, input bit takes_snapshot);
    sym_start    = 1'b1;
    sym_carrier  = 1'(c);
    sym_subframe = 4'(subframe);
    sym_symbol   = 4'(symbol);
    if (takes_snapshot)
      expected_snapshot[2 * tag_of(subframe, symbol) + c] = current_snapshot(c);
    @(negedge clk);
    sym_start = 1'b0;
  endtask

  task automatic fft_complete();
    sym_complete = 1'b1;
    @(negedge clk);
    sym_complete = 1'b0;
  endtask

  // one carrier symbol of 12 tones, complete unless cut short
  task automatic fft_symbol(input int c, input int subframe, input int symbol,
                            input bit takes_snapshot, input bit complete = 1'b1,
                            input int length = 12);
    fft_first(c, subframe, symbol, takes_snapshot);
    repeat (length - 2)
      @(negedge clk);
    if (complete)
      fft_complete();
    else
      @(negedge clk);
  endtask

  // estimator
  int est_length = 40;
  int est_remaining = 0;
  int est_seen = 0;
  logic est_running = 1'b0;
  logic [44:0] est_held;

  always @(negedge clk) begin
    est_done = 1'b0;
    if (!rst_n) begin
      est_busy      = 1'b0;
      est_remaining = 0;
      est_running   = 1'b0;
    end else if (est_start) begin
      if (est_running)
        fail("est_start during an estimation");
      est_running   = 1'b1;
      est_remaining = est_length;
      est_held      = {est_enable, est_window, est_clear, est_shift};
      est_seen++;
    end else if (est_remaining > 0) begin
      est_busy = 1'b1;
      est_remaining--;
      if ({est_enable, est_window, est_clear, est_shift} !== est_held)
        fail("estimation inputs changed before est_done");
      if (est_remaining == 0)
        est_done = 1'b1;
    end else begin
      est_busy    = 1'b0;
      est_running = 1'b0;
    end
  end

  // buffer write side: tail follows the accepted beats two cycles late
  logic [12:0] write_ptr = '0;
  logic [12:0] tail_delay = '0;

  always @(negedge clk) begin
    if (!rst_n) begin
      tail_delay <= '0;
      tail_ptr   <= '0;
    end else begin
      tail_delay <= write_ptr;
      tail_ptr   <= tail_delay;
    end
  end

  typedef struct {
    logic [12:0]     start;
    int              length;
    int              c;
    int              subframe;
    int              symbol;
    logic            map;
    logic            check_snapshot;
    logic [3:0][7:0] invn;
    logic [7:0]      erase;
  } segment_t;

  segment_t read_queue [$];
  segment_t release_queue [$];

  // one carrier symbol of the equalizer, n elements (0 for an empty marker)
  task automatic eq_symbol(input int c, input int subframe, input int symbol, input int n,
                           input bit map, input bit snapshot_seen = 1'b1);
    segment_t segment;
    snapshot_t s;
    int tag;
    tag = tag_of(subframe, symbol);
    s = snapshot_of(tag, c);
    seg_start    = 1'b1;
    seg_empty    = (n == 0);
    seg_carrier  = 1'(c);
    seg_subframe = 4'(subframe);
    seg_symbol   = 4'(symbol);
    seg_ptr      = write_ptr;
    if (n > 0) begin
      segment.start    = write_ptr;
      segment.length   = n;
      segment.c        = c;
      segment.subframe = subframe;
      segment.symbol   = symbol;
      segment.map      = map;
      segment.check_snapshot = map && snapshot_seen;
      segment.invn     = s.invn;
      segment.erase    = s.erase;
      read_queue.push_back(segment);
      release_queue.push_back(segment);
      write_ptr = next_entry(write_ptr);
    end
    @(negedge clk);
    seg_start = 1'b0;
    if (n > 0) begin
      expect_value("decode_map", decode_map, map);
      expect_value("decode_l4", decode_l4, (symbol == 4) || (symbol == 11));
      if (map) begin
        expect_value("decode_enable", decode_enable, snapshot_seen ? s.enable : 2'b00);
        if (snapshot_seen && s.enable != 2'b00) begin
          expect_value("decode_vshift", decode_vshift, s.vshift);
          expect_value("decode_dc", decode_dc, s.dc);
        end
      end else begin
        expect_value("decode_enable", decode_enable, 0);
      end
    end
    for (int k = 1; k < n; k++) begin
      write_ptr = next_entry(write_ptr);
      @(negedge clk);
    end
  endtask

  // weighting: issues released entries and takes each segment at its first
  int read_percent = 100;
  logic issued = 1'b0;
  int read_remaining = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      head_ptr       = '0;
      issued         = 1'b0;
      rd_seg_take    = 1'b0;
      read_remaining = 0;
    end else begin
      if (issued)
        head_ptr = next_entry(head_ptr);
      issued      = (head_ptr != rel_ptr) && ($urandom_range(99) < read_percent);
      rd_seg_take = issued && rd_seg_valid && (head_ptr == rd_seg_start);
      if (issued) begin
        if (rd_seg_take) begin
          segment_t s;
          if (read_remaining != 0)
            fail("segment taken before the previous one ended");
          s = read_queue.pop_front();
          read_remaining = s.length - 1;
          expect_value("rd_seg_start", rd_seg_start, s.start);
          expect_value("rd_seg_carrier", rd_seg_carrier, s.c);
          expect_value("rd_seg_subframe", rd_seg_subframe, s.subframe);
          expect_value("rd_seg_symbol", rd_seg_symbol, s.symbol);
          expect_value("rd_seg_map", rd_seg_map, s.map);
          if (s.check_snapshot) begin
            expect_value("rd_seg_invn", rd_seg_invn, s.invn);
            expect_value("rd_seg_erase", rd_seg_erase, s.erase);
          end
        end else if (read_remaining == 0) begin
          fail("entry issued outside a taken segment");
        end else begin
          read_remaining--;
        end
      end
    end
  end

  // release checks
  logic [12:0] last_rel = '0;
  int released_in_segment = 0;
  int map_releases = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (rel_ptr != last_rel) begin
        if (rel_ptr != next_entry(last_rel))
          fail("release pointer jumped");
        if (release_queue.size() == 0) begin
          fail("entry released with no segment expected");
        end else begin
          if (last_rel != 13'(release_queue[0].start + 0) && released_in_segment == 0)
            fail("release did not start at the segment start");
          if (release_queue[0].map) begin
            map_releases++;
            if (est_running || est_start)
              fail("map entry released during an estimation");
          end
          released_in_segment++;
          if (released_in_segment == release_queue[0].length) begin
            void'(release_queue.pop_front());
            released_in_segment = 0;
          end
        end
      end
    end
    last_rel = rel_ptr;
  end

  // Checks of a decision look at the inputs of the cycle before, sampled at
  // the rising edge as the design saw them.
  logic [12:0] rel_before = '0;
  logic [12:0] head_before = '0;
  logic [12:0] tail_before = '0;
  logic        running_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && running_before) begin
      if (rel_ptr != rel_before && rel_before == tail_before)
        fail("released an entry not yet written");
      if (est_start && head_before != rel_before)
        fail("estimation started with released entries not yet read");
    end
    rel_before     <= rel_ptr;
    head_before    <= head_ptr;
    tail_before    <= tail_ptr;
    running_before <= rst_n;
  end

  // map clear as the AXI side raises it
  always @(negedge clk)
    if (clear_ack)
      clear_req = 1'b0;

  // extract_en follows the carrier symbol
  task automatic expect_extract(input bit want);
    expect_value("extract_en", extract_en, want);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    write_ptr = '0;
    read_queue.delete();
    release_queue.delete();
    released_in_segment = 0;
    expected_snapshot.delete();
    @(negedge clk);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while ((head_ptr != write_ptr || read_queue.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (head_ptr != write_ptr || read_queue.size() != 0)
      fail($sformatf("not drained: %0d segments still expected", read_queue.size()));
  endtask

  task automatic expect_free_table();
    expect_value("records in use", $countones(dut.record_valid), 0);
  endtask

  // watchdog
  initial begin
    repeat (200000) @(posedge clk);
    $display("ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

  int base_estimated;
  int extracted_cycle;
  int base_skipped;
  int base_errors;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    expect_value("rel_ptr after reset", rel_ptr, 0);
    expect_value("rd_seg_valid after reset", rd_seg_valid, 0);

    // ordinary symbol: snapshots per carrier, estimation, held release
    cfg_enable[0]    = 2'b01;
    cfg_pci[0][0]    = 9'd7;
    cfg_pci[0][1]    = 9'd200;
    cfg_window[0]    = 16'h03FD;
    cfg_invn[0]      = 32'h0102_0304;
    cfg_erase[0]     = 8'h30;
    cfg_avg_shift    = 3'd3;
    cfg_enable[1]    = 2'b11;
    cfg_pci[1][0]    = 9'd500;
    cfg_pci[1][1]    = 9'd13;
    cfg_dc[1]        = 11'd640;
    cfg_window[1]    = 16'h01FE;
    cfg_invn[1]      = 32'hF0E0_D0C0;
    cfg_erase[1]     = 8'h50;
    est_length       = 60;
    fork
      begin
        fft_first(0, 1, 0, 1'b1);
        expect_extract(1'b1);
        expect_value("record state", dut.record_state[0], 0);
        cfg_enable[0] = 2'b10;
        cfg_avg_shift = 3'd5;
        repeat (9) @(negedge clk);
        fft_complete();
        fft_symbol(1, 1, 0, 1'b1);
        extracted_cycle = cycle;
        expect_value("record state after both carriers", dut.record_state[0], 1);
        fft_symbol(0, 1, 1, 1'b0);
        expect_extract(1'b0);
        fft_symbol(1, 1, 1, 1'b0);
      end
      begin
        repeat (6) @(negedge clk);
        eq_symbol(0, 1, 0, 10, 1'b1);
        begin
          logic [12:0] held;
          held = rel_ptr;
          while (!est_done) begin
            if (rel_ptr != held)
              fail("map segment released before its estimation finished");
            @(negedge clk);
          end
        end
      end
      begin
        while (!est_start)
          @(negedge clk);
        if (cycle - extracted_cycle < 8)
          fail($sformatf("estimation started %0d cycles after the last tone", cycle - extracted_cycle));
        expect_value("est_enable", est_enable, {2'b11, 2'b01});
        expect_value("est_window", est_window, {16'h01FE, 16'h03FD});
        expect_value("est_shift", est_shift, 5);
        expect_value("est_clear", est_clear, 0);
      end
    join
    eq_symbol(1, 1, 0, 7, 1'b1);
    eq_symbol(0, 1, 1, 5, 1'b0);
    eq_symbol(1, 1, 1, 3, 1'b0);
    drain(200);
    expect_value("ESTIMATED", stat_estimated, 1);
    expect_value("EST_CYCLES", stat_est_cycles, 60);
    expect_value("SKIPPED", stat_skipped, 0);
    expect_value("ERRORS", stat_errors, 0);
    expect_free_table();

    // pilot store busy, table full, a carrier cut short, and a CRS tag without a record
    core_reset();
    expect_value("counters after a core reset", stat_estimated + stat_skipped + stat_errors, 0);
    est_length = 400;
    fft_symbol(0, 2, 4, 1'b1);
    fft_symbol(1, 2, 4, 1'b1);
    while (!est_busy)
      @(negedge clk);
    fft_symbol(0, 2, 7, 1'b1);
    expect_extract(1'b0);
    expect_value("SKIPPED with the store busy", stat_skipped, 1);
    fft_symbol(1, 2, 7, 1'b1);
    expect_extract(1'b0);
    while (est_busy)
      @(negedge clk);
    fft_symbol(0, 2, 11, 1'b1);
    expect_extract(1'b1);
    fft_symbol(1, 3, 0, 1'b1);
    expect_value("SKIPPED after a cut carrier", stat_skipped, 2);
    expect_extract(1'b1);
    fft_symbol(0, 3, 4, 1'b0);
    expect_value("SKIPPED with the table full", stat_skipped, 4);
    expect_extract(1'b0);
    expect_value("records in use", $countones(dut.record_valid), 4);
    eq_symbol(0, 2, 4, 4, 1'b1);
    eq_symbol(1, 2, 4, 4, 1'b1);
    eq_symbol(0, 2, 7, 4, 1'b1);
    eq_symbol(1, 2, 7, 4, 1'b1);
    eq_symbol(0, 2, 11, 4, 1'b1);
    eq_symbol(1, 2, 11, 4, 1'b1, 1'b0);
    eq_symbol(0, 3, 0, 4, 1'b1, 1'b0);
    eq_symbol(1, 3, 0, 0, 1'b1);
    eq_symbol(0, 3, 1, 0, 1'b0);
    eq_symbol(0, 3, 4, 4, 1'b0);
    expect_value("ERRORS", stat_errors, 1);
    eq_symbol(1, 3, 4, 0, 1'b0);
    eq_symbol(0, 3, 5, 0, 1'b0);
    drain(2000);
    repeat (4) @(negedge clk);
    expect_free_table();
    fft_symbol(0, 3, 7, 1'b1);
    fft_symbol(1, 3, 7, 1'b1);
    eq_symbol(0, 3, 7, 3, 1'b1);
    eq_symbol(1, 3, 7, 3, 1'b1);
    eq_symbol(0, 3, 8, 0, 1'b0);
    drain(2000);
    repeat (4) @(negedge clk);
    expect_free_table();
    expect_value("ESTIMATED", stat_estimated, 2);

    // map clear: not for a symbol already extracted, nor for a skipped one
    core_reset();
    est_length = 300;
    fft_symbol(0, 4, 0, 1'b1);
    fft_symbol(1, 4, 0, 1'b1);
    clear_req = 1'b1;
    while (!est_busy)
      @(negedge clk);
    while (est_busy)
      @(negedge clk);
    fft_symbol(0, 4, 4, 1'b1);
    expect_value("request moved at the next symbol", clear_ack || !clear_req, 1);
    fft_symbol(1, 4, 4, 1'b1);
    begin
      int start_seen;
      start_seen = est_seen;
      fork
        begin
          fft_symbol(0, 4, 5, 1'b0);
          fft_symbol(1, 4, 5, 1'b0);
        end
        begin
          eq_symbol(0, 4, 0, 2, 1'b1);
          eq_symbol(1, 4, 0, 2, 1'b1);
          eq_symbol(0, 4, 1, 0, 1'b0);
        end
      join
      while (est_seen == start_seen)
        @(negedge clk);
      expect_value("est_clear on the symbol after the request", est_clear, 1);
    end
    eq_symbol(0, 4, 4, 2, 1'b1);
    eq_symbol(1, 4, 4, 2, 1'b1);
    eq_symbol(0, 4, 5, 0, 1'b0);
    drain(2000);
    fft_symbol(0, 4, 7, 1'b1);
    fft_symbol(1, 4, 7, 1'b1);
    while (!est_busy)
      @(negedge clk);
    clear_req = 1'b1;
    fft_symbol(0, 4, 11, 1'b1);
    expect_value("request kept past a skipped symbol", clear_req, 1);
    fft_symbol(1, 4, 11, 1'b1);
    while (est_running)
      @(negedge clk);
    eq_symbol(0, 4, 7, 2, 1'b1);
    eq_symbol(1, 4, 7, 2, 1'b1);
    eq_symbol(0, 4, 11, 2, 1'b1);
    eq_symbol(1, 4, 11, 2, 1'b1);
    eq_symbol(0, 4, 12, 0, 1'b0);
    drain(2000);
    fft_symbol(0, 5, 0, 1'b1);
    expect_value("request moved at the first symbol not skipped", clear_ack || !clear_req, 1);
    fft_symbol(1, 5, 0, 1'b1);
    while (!est_start)
      @(negedge clk);
    expect_value("est_clear after a skipped symbol", est_clear, 1);
    while (est_running)
      @(negedge clk);

    // core reset inside carrier 0 of a CRS symbol
    fft_first(0, 6, 0, 1'b1);
    repeat (4) @(negedge clk);
    core_reset();
    base_skipped = stat_skipped;
    fft_symbol(1, 6, 0, 1'b1);
    expect_extract(1'b1);
    eq_symbol(0, 6, 0, 3, 1'b1, 1'b0);
    eq_symbol(1, 6, 0, 3, 1'b1);
    repeat (20) @(negedge clk);
    expect_value("nothing released before the record is skipped", head_ptr, 0);
    fft_symbol(0, 6, 1, 1'b0);
    expect_value("SKIPPED after the reset", stat_skipped, base_skipped + 1);
    eq_symbol(0, 6, 1, 2, 1'b0);
    drain(200);
    repeat (4) @(negedge clk);
    expect_free_table();
    expect_value("ESTIMATED after the reset", stat_estimated, 0);

    // equalizer silent for a subframe, sending only empty markers
    core_reset();
    est_length = 20;
    for (int subframe = 7; subframe < 9; subframe++) begin
      for (int symbol = 0; symbol < 14; symbol++) begin
        bit crs;
        crs = (symbol == 0) || (symbol == 4) || (symbol == 7) || (symbol == 11);
        fork
          begin
            fft_symbol(0, subframe, symbol, crs, 1'b1, 30);
            fft_symbol(1, subframe, symbol, crs, 1'b1, 30);
          end
          begin
            int lag_subframe;
            int lag_symbol;
            lag_symbol   = (symbol + 12) % 14;
            lag_subframe = (symbol < 2) ? subframe - 1 : subframe;
            if (lag_subframe >= 7) begin
              bit lag_crs;
              lag_crs = (lag_symbol == 0) || (lag_symbol == 4) || (lag_symbol == 7) || (lag_symbol == 11);
              if (lag_subframe == 7) begin
                eq_symbol(0, lag_subframe, lag_symbol, 0, lag_crs);
                eq_symbol(1, lag_subframe, lag_symbol, 0, lag_crs);
              end else begin
                eq_symbol(0, lag_subframe, lag_symbol, 5, lag_crs);
                eq_symbol(1, lag_subframe, lag_symbol, 5, lag_crs);
              end
            end
          end
        join
      end
    end
    eq_symbol(0, 8, 12, 5, 1'b0);
    eq_symbol(1, 8, 12, 5, 1'b0);
    eq_symbol(0, 8, 13, 5, 1'b0);
    eq_symbol(1, 8, 13, 5, 1'b0);
    drain(2000);
    expect_value("ESTIMATED over two subframes", stat_estimated, 8);
    expect_value("SKIPPED over two subframes", stat_skipped, 0);
    expect_value("records in use", $countones(dut.record_valid), 0);

    // an estimation due while a unity segment streams in: release freezes
    core_reset();
    est_length   = 50;
    read_percent = 50;
    fork
      begin
        int extracted_at;
        logic [12:0] held;
        fft_symbol(0, 1, 0, 1'b1);
        fft_symbol(1, 1, 0, 1'b1);
        extracted_at = cycle;
        held = rel_ptr;
        while (!est_start) begin
          if (rel_ptr != held)
            fail("released while an estimation was due");
          @(negedge clk);
        end
        if (cycle - extracted_at > 100)
          fail($sformatf("estimation start waited %0d cycles for the stream", cycle - extracted_at));
      end
      eq_symbol(0, 0, 13, 400, 1'b0);
    join
    eq_symbol(0, 1, 0, 0, 1'b1);
    eq_symbol(1, 1, 0, 0, 1'b1);
    eq_symbol(0, 1, 1, 0, 1'b0);
    drain(2000);
    repeat (4) @(negedge clk);
    expect_free_table();
    read_percent = 100;

    // a skipped symbol's map segments wait for another record's estimation
    core_reset();
    est_length = 200;
    fft_symbol(0, 2, 0, 1'b1);
    fft_symbol(1, 2, 0, 1'b1);
    while (!est_busy)
      @(negedge clk);
    fft_symbol(0, 2, 4, 1'b1);
    fft_symbol(1, 2, 4, 1'b1);
    expect_value("SKIPPED beside an estimation", stat_skipped, 1);
    eq_symbol(0, 2, 0, 0, 1'b1);
    eq_symbol(1, 2, 0, 0, 1'b1);
    eq_symbol(0, 2, 4, 3, 1'b1);
    eq_symbol(1, 2, 4, 3, 1'b1);
    while (est_running) begin
      if (rel_ptr != 0)
        fail("skipped symbol released during an estimation");
      @(negedge clk);
    end
    eq_symbol(0, 2, 5, 0, 1'b0);
    drain(2000);
    repeat (4) @(negedge clk);
    expect_free_table();

    // passing at the edge of the later-than window and across the wrap
    core_reset();
    est_length = 20;
    fft_symbol(0, 0, 0, 1'b1);
    fft_symbol(1, 0, 0, 1'b1);
    eq_symbol(0, 0, 0, 2, 1'b1);
    eq_symbol(1, 0, 0, 2, 1'b1);
    eq_symbol(0, 5, 0, 0, 1'b1);
    drain(2000);
    repeat (4) @(negedge clk);
    expect_value("record kept by a tag 70 later", $countones(dut.record_valid), 1);
    eq_symbol(0, 4, 13, 0, 1'b0);
    repeat (4) @(negedge clk);
    expect_free_table();
    fft_symbol(0, 5, 4, 1'b1);
    fft_symbol(1, 5, 4, 1'b1);
    eq_symbol(0, 5, 4, 2, 1'b1);
    eq_symbol(1, 5, 4, 2, 1'b1);
    eq_symbol(0, 0, 3, 0, 1'b0);
    drain(2000);
    repeat (4) @(negedge clk);
    expect_free_table();

    // a repeated first tone restarts its carrier
    core_reset();
    base_estimated = est_seen;
    fft_symbol(0, 3, 0, 1'b1);
    fft_symbol(0, 3, 0, 1'b1, 1'b0);
    fft_symbol(1, 3, 0, 1'b1);
    expect_extract(1'b1);
    fft_symbol(0, 3, 1, 1'b0);
    expect_value("SKIPPED after a restarted carrier", stat_skipped, 1);
    expect_value("estimations after a restarted carrier", est_seen, base_estimated);
    eq_symbol(0, 3, 0, 0, 1'b1);
    eq_symbol(0, 3, 1, 0, 1'b0);
    repeat (4) @(negedge clk);
    expect_free_table();

    // random traffic with a lagging equalizer and a slow reader
    core_reset();
    read_percent = 60;
    est_length   = 90;
    for (int round = 0; round < 3; round++) begin
      for (int symbol = 0; symbol < 14; symbol++) begin
        bit crs;
        crs = (symbol == 0) || (symbol == 4) || (symbol == 7) || (symbol == 11);
        cfg_enable = 4'($urandom);
        cfg_pci    = 36'({$urandom, $urandom});
        cfg_invn   = {$urandom, $urandom};
        cfg_erase  = 16'($urandom);
        fork
          begin
            fft_symbol(0, round, symbol, crs, 1'b1, 25 + $urandom_range(10));
            fft_symbol(1, round, symbol, crs, 1'b1, 25 + $urandom_range(10));
          end
          begin
            int lag_symbol;
            lag_symbol = symbol - 3;
            if (lag_symbol >= 0) begin
              bit lag_crs;
              lag_crs = (lag_symbol == 0) || (lag_symbol == 4) || (lag_symbol == 7) || (lag_symbol == 11);
              eq_symbol(0, round, lag_symbol, $urandom_range(12), lag_crs);
              eq_symbol(1, round, lag_symbol, $urandom_range(12), lag_crs);
            end
          end
        join
      end
      for (int symbol = 11; symbol < 14; symbol++) begin
        bit crs;
        crs = (symbol == 11);
        eq_symbol(0, round, symbol, $urandom_range(12), crs);
        eq_symbol(1, round, symbol, $urandom_range(12), crs);
      end
    end
    eq_symbol(0, 3, 0, 0, 1'b0);
    drain(5000);
    repeat (4) @(negedge clk);
    expect_free_table();
    expect_value("ERRORS in random traffic", stat_errors, 0);
    if (map_releases == 0)
      fail("no map entry was ever released");

    // ERRORS from two below the top: it holds there, and a core reset still clears it
    core_reset();
    force dut.stat_errors = 32'hFFFF_FFFD;
    release dut.stat_errors;
    eq_symbol(0, 5, 0, 2, 1'b0);
    eq_symbol(1, 5, 0, 2, 1'b0);
    drain(200);
    expect_value("ERRORS at the top", stat_errors, 32'hFFFF_FFFF);
    eq_symbol(0, 5, 4, 2, 1'b0);
    eq_symbol(1, 5, 4, 2, 1'b0);
    drain(200);
    expect_value("ERRORS held at the top", stat_errors, 32'hFFFF_FFFF);
    core_reset();
    expect_value("ERRORS after a core reset at the top", stat_errors, 0);
    eq_symbol(0, 5, 7, 2, 1'b0);
    drain(200);
    expect_value("ERRORS counting again", stat_errors, 1);

    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
