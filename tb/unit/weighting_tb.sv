// Unit bench of eq_buffer and weighting with a behavioral sequencer and power map.
module weighting_tb;

  import datca_tables_pkg::*;

  localparam int ENTRIES = 3072;
  localparam int LATENCY = 10;
  localparam int WATCHDOG_CYCLES = 200000;

  typedef struct packed {
    logic        carrier;
    logic [3:0]  subframe;
    logic [3:0]  symbol;
    logic        empty;
    logic        map;
    logic [10:0] dc;
    logic [1:0]  enable;
    logic [1:0][2:0] vshift;
    logic        l4;
    logic [3:0][7:0] invn;
    logic [7:0]  erase;
    int          first_element;
  } segment_t;

  typedef struct packed {
    logic [103:0] data;
    logic [10:0]  tone;
    logic         first;
    int           segment;
  } beat_t;

  typedef struct packed {
    logic [103:0] data;
    logic [10:0]  tone;
    int           segment;
    logic         first;
    int           accepted_cycle;
  } element_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  // units
  logic             eq_valid;
  logic             eq_ready;
  logic [103:0]     eq_data;
  logic             eq_first;
  logic             eq_empty;
  logic             eq_carrier;
  logic [3:0]       eq_subframe;
  logic [3:0]       eq_symbol;
  logic [10:0]      eq_tone;
  logic             seg_start;
  logic             seg_empty;
  logic             seg_carrier;
  logic [3:0]       seg_subframe;
  logic [3:0]       seg_symbol;
  logic [12:0]      seg_ptr;
  logic             decode_map;
  logic [1:0]       decode_enable;
  logic [1:0][2:0]  decode_vshift;
  logic [10:0]      decode_dc;
  logic             decode_l4;
  logic [12:0]      tail_ptr;
  logic [12:0]      head_ptr;
  logic             rd_issue;
  logic [126:0]     rd_entry;
  logic             rd_valid;
  logic [12:0]      rel_ptr;
  logic             rd_seg_valid;
  logic [12:0]      rd_seg_start;
  logic             rd_seg_carrier;
  logic [3:0]       rd_seg_subframe;
  logic [3:0]       rd_seg_symbol;
  logic             rd_seg_map;
  logic [3:0][7:0]  rd_seg_invn;
  logic [7:0]       rd_seg_erase;
  logic             rd_seg_take;
  logic [7:0]       pm_rd_en;
  logic [7:0]       pm_rd_addr;
  logic [7:0][63:0] pm_rd_data;
  logic [7:0]       map_valid;
  logic             cfg_bypass = 1'b0;
  logic             dm_valid;
  logic             dm_ready;
  logic [127:0]     dm_data;
  logic             dm_first;
  logic             dm_carrier;
  logic [3:0]       dm_subframe;
  logic [3:0]       dm_symbol;
  logic [10:0]      dm_tone;

  eq_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .eq_valid      (eq_valid),
    .eq_ready      (eq_ready),
    .eq_data       (eq_data),
    .eq_first      (eq_first),
    .eq_empty      (eq_empty),
    .eq_carrier    (eq_carrier),
    .eq_subframe   (eq_subframe),
    .eq_symbol     (eq_symbol),
    .eq_tone       (eq_tone),
    .seg_start     (seg_start),
    .seg_empty     (seg_empty),
    .seg_carrier   (seg_carrier),
    .seg_subframe  (seg_subframe),
    .seg_symbol    (seg_symbol),
    .seg_ptr       (seg_ptr),
    .seg_hold      (1'b0),
    .decode_map    (decode_map),
    .decode_enable (decode_enable),
    .decode_vshift (decode_vshift),
    .decode_dc     (decode_dc),
    .decode_l4     (decode_l4),
    .tail_ptr      (tail_ptr),
    .head_ptr      (head_ptr),
    .rd_issue      (rd_issue),
    .rd_entry      (rd_entry),
    .rd_valid      (rd_valid)
  );

  weighting u_weighting (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rel_ptr         (rel_ptr),
    .head_ptr        (head_ptr),
    .rd_issue        (rd_issue),
    .rd_seg_valid    (rd_seg_valid),
    .rd_seg_start    (rd_seg_start),
    .rd_seg_carrier  (rd_seg_carrier),
    .rd_seg_subframe (rd_seg_subframe),
    .rd_seg_symbol   (rd_seg_symbol),
    .rd_seg_map      (rd_seg_map),
    .rd_seg_invn     (rd_seg_invn),
    .rd_seg_erase    (rd_seg_erase),
    .rd_seg_take     (rd_seg_take),
    .rd_entry        (rd_entry),
    .rd_valid        (rd_valid),
    .pm_rd_en        (pm_rd_en),
    .pm_rd_addr      (pm_rd_addr),
    .pm_rd_data      (pm_rd_data),
    .map_valid       (map_valid),
    .cfg_bypass      (cfg_bypass),
    .dm_valid        (dm_valid),
    .dm_ready        (dm_ready),
    .dm_data         (dm_data),
    .dm_first        (dm_first),
    .dm_carrier      (dm_carrier),
    .dm_subframe     (dm_subframe),
    .dm_symbol       (dm_symbol),
    .dm_tone         (dm_tone)
  );

  // bench state
  segment_t segments[$];
  beat_t    to_send[$];
  element_t elements[$];
  int       rd_segments[$];
  int       issue_cycles[$];
  int       issue_elements[$];
  int       entry_cycles[$];
  int       accept_cycles[$];
  int       write_delay_least = 1000;
  int       through_least = 1000;
  logic [63:0] power_memory [8][256];

  int cycle = 0;
  int errors = 0;
  int accepted = 0;
  int seg_seen = 0;
  int tail_count = 0;
  int rel_count = 0;
  int issued = 0;
  int delivered = 0;
  int last_transfer = -100;
  bit head_seen = 1'b0;

  // test controls, changed on the falling edge only
  int  ready_mode = 0;
  int  valid_percent = 100;
  int  release_mode = 0;
  int  phase_cycle = 0;
  int  bypass_toggle = 0;

  // coverage counters
  int conflicts = 0;
  int skid_fills = 0;
  int full_cycles = 0;
  int ready_low_runs = 0;
  int hits_seen = 0;
  int erase_seen = 0;
  int erase_edge_seen = 0;
  int table_seen = 0;
  int table_top_seen = 0;
  int low_edge_seen = 0;
  int unity_low_seen = 0;
  int dc_edge_seen = 0;
  int no_power_seen = 0;
  int bypassed_seen = 0;
  int bypass_edges_seen = 0;

  // cfg_bypass as each edge took it
  // An element takes the bit at the seventh edge after the edge that issues its read. The bench
  // sees rd_issue high one edge after that, so it looks six edges on from there.
  localparam int BypassStage = 6;
  bit bypass_history [int];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [12:0] pointer_of(input int count);
    int entry;
    entry = count % ENTRIES;
    return {1'((count / ENTRIES) % 2), 8'(entry / 12), 4'(entry % 12)};
  endfunction

  // reference arithmetic
  function automatic int log_eighths(input int value);
    int exponent;
    exponent = 0;
    for (int i = 0; i < 20; i++) begin
      if (((value >> i) & 1) != 0) begin
        exponent = i;
      end
    end
    return 8 * exponent + (((value << 3) >> exponent) & 7);
  endfunction

  // LTE index of tone t, or -1 where the tone is no hit candidate.
  function automatic int lte_index(input int tone, input int dc);
    int k;
    if (tone < dc) begin
      k = tone - dc + 600;
      return (k >= 0) ? k : -1;
    end
    if (tone > dc) begin
      k = tone - dc + 599;
      return (k <= 1199) ? k : -1;
    end
    return -1;
  endfunction

  // {port, hit, m} as the buffer must store them
  function automatic logic [11:0] decode_of(input element_t element);
    segment_t segment;
    int k;
    logic [1:0] hit;
    logic [1:0] port;
    int pilot;
    segment = segments[element.segment];
    k = lte_index(int'(element.tone), int'(segment.dc));
    hit = '0;
    port = '0;
    pilot = 0;
    if (segment.map && k >= 0) begin
      pilot = k / 6;
      for (int j = 0; j < 2; j++) begin
        for (int p = 0; p < 2; p++) begin
          int v;
          v = (p == 0) ? (segment.l4 ? 3 : 0) : (segment.l4 ? 0 : 3);
          if (segment.enable[j] && (k % 6) == (v + int'(segment.vshift[j])) % 6) begin
            hit[j] = 1'b1;
            port[j] = 1'(p);
          end
        end
      end
    end
    return {port, hit, 8'(pilot)};
  endfunction

  function automatic logic [127:0] expected_data(input element_t element);
    segment_t segment;
    logic [11:0] decoded;
    int interference;
    int gain;
    logic [127:0] result;
    segment = segments[element.segment];
    decoded = decode_of(element);
    interference = 0;
    for (int j = 0; j < 2; j++) begin
      int u;
      u = 4 * int'(segment.carrier) + 2 * j + int'(decoded[10 + j]);
      if (decoded[8 + j] && map_valid[u]) begin
        logic [63:0] word;
        word = power_memory[u][decoded[7:0]];
        interference += (int'(word[15:0]) + int'(word[31:16]) + int'(word[47:32]) + int'(word[63:48])) >> 2;
      end
    end
    gain = int'(element.data[103:96]);
    for (int y = 0; y < 4; y++) begin
      int level;
      int weight;
      if (gain == 0 || interference == 0) begin
        weight = 255;
      end else begin
        level = log_eighths(gain) - 48 + log_eighths(interference) + int'(signed'(segment.invn[y]));
        if (level >= int'(signed'(segment.erase))) begin
          weight = 0;
        end else if (level < -32) begin
          weight = 255;
        end else begin
          weight = int'(WEIGHT_TABLE[(level + 32 > 63) ? 63 : level + 32]);
        end
      end
      result[32 * y +: 32] = {8'(weight), element.data[24 * y +: 24]};
    end
    return result;
  endfunction

  // Counts the corner cases that the weight arithmetic reached.
  task automatic note_cases(input element_t element);
    segment_t segment;
    logic [11:0] decoded;
    int interference;
    int gain;
    int k;
    segment = segments[element.segment];
    decoded = decode_of(element);
    k = lte_index(int'(element.tone), int'(segment.dc));
    if (decoded[9:8] != 0) begin
      hits_seen++;
      if (k == 599 || k == 600) begin
        dc_edge_seen++;
      end
    end
    interference = 0;
    for (int j = 0; j < 2; j++) begin
      int u;
      u = 4 * int'(segment.carrier) + 2 * j + int'(decoded[10 + j]);
      if (decoded[8 + j] && map_valid[u]) begin
        logic [63:0] word;
        word = power_memory[u][decoded[7:0]];
        interference += (int'(word[15:0]) + int'(word[31:16]) + int'(word[47:32]) + int'(word[63:48])) >> 2;
      end
    end
    gain = int'(element.data[103:96]);
    if (segment.map && decoded[9:8] != 0 && (gain == 0 || interference == 0)) begin
      no_power_seen++;
    end
    if (gain != 0 && interference != 0) begin
      for (int y = 0; y < 4; y++) begin
        int level;
        int erase;
        level = log_eighths(gain) - 48 + log_eighths(interference) + int'(signed'(segment.invn[y]));
        erase = int'(signed'(segment.erase));
        if (level >= erase) begin
          erase_seen++;
          if (level == erase) begin
            erase_edge_seen++;
          end
        end else if (level < -32) begin
          unity_low_seen++;
        end else begin
          table_seen++;
          if (level == -32) begin
            low_edge_seen++;
          end
          if (level + 32 > 63) begin
            table_top_seen++;
          end
        end
      end
    end
  endtask

  // stimulus generation
  function automatic logic [103:0] random_data();
    logic [103:0] data;
    for (int w = 0; w < 4; w++) begin
      data[32 * w +: 32] = $urandom;
    end
    data[103:96] = 8'($urandom_range(0, 255) >> $urandom_range(0, 8));
    return data;
  endfunction

  task automatic add_segment(input int count, input bit map, input bit directed, input int dc, input int tones[$]);
    segment_t segment;
    beat_t beat;
    int tone;
    segment.carrier = 1'($urandom_range(0, 1));
    segment.subframe = 4'($urandom_range(0, 9));
    segment.symbol = 4'($urandom_range(0, 13));
    segment.empty = (count == 0);
    segment.map = map;
    segment.dc = 11'(dc);
    segment.enable = 2'($urandom_range(1, 3));
    segment.vshift[0] = 3'($urandom_range(0, 5));
    segment.vshift[1] = 3'($urandom_range(0, 5));
    segment.l4 = 1'($urandom_range(0, 1));
    for (int y = 0; y < 4; y++) begin
      segment.invn[y] = 8'($urandom_range(0, 160) - 110);
    end
    segment.erase = 8'($urandom_range(0, 150) - 40);
    segment.first_element = -1;
    if (directed) begin
      segment.enable = 2'b11;
      segment.vshift[0] = segment.l4 ? 3'd2 : 3'd5;
      segment.vshift[1] = segment.l4 ? 3'd3 : 3'd0;
    end
    segments.push_back(segment);
    beat.segment = segments.size() - 1;
    if (count == 0) begin
      beat.data = random_data();
      beat.tone = 11'($urandom_range(0, 1271));
      beat.first = 1'b1;
      to_send.push_back(beat);
      return;
    end
    if (directed) begin
      for (int i = 0; i < tones.size(); i++) begin
        beat.data = random_data();
        beat.data[103:96] = 8'($urandom_range(1, 255));
        beat.tone = 11'(tones[i]);
        beat.first = (i == 0);
        to_send.push_back(beat);
      end
      return;
    end
    tone = $urandom_range(0, 60);
    for (int i = 0; i < count && tone <= 1271; i++) begin
      beat.data = random_data();
      beat.tone = 11'(tone);
      beat.first = (i == 0);
      to_send.push_back(beat);
      tone += $urandom_range(1, 40);
    end
  endtask

  task automatic add_random_segments(input int number, input int longest);
    int no_tones[$];
    for (int s = 0; s < number; s++) begin
      int count;
      count = ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, longest);
      add_segment(count, 1'($urandom_range(0, 3) != 0), 1'b0, ($urandom_range(0, 3) == 0) ? 636 : $urandom_range(560, 700), no_tones);
    end
  endtask

  // Source, sequencer stand-in, demapper and checks share one process, so
  // the bench's own bookkeeping has a fixed order within each cycle.
  logic         last_dm_valid = 1'b0;
  logic         last_dm_ready = 1'b0;
  logic [127:0] last_dm_data;
  logic [20:0]  last_dm_tag;
  logic         last_eq_ready = 1'b0;
  logic         last_eq_accept = 1'b0;
  int           ready_low_length = 0;
  int           rel_shown = 0;
  bit           in_reset = 1'b0;
  int           total_delivered = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      rel_ptr <= '0;
      rd_seg_valid <= 1'b0;
      decode_map <= 1'($urandom_range(0, 1));
      decode_dc <= 11'($urandom_range(0, 2047));
      if (in_reset && (eq_ready || dm_valid)) begin
        fail("eq_ready or dm_valid high during reset");
      end
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;

      // equalizer source
      // A beat once offered stays on the port until it is taken.
      if (eq_valid && eq_ready) begin
        beat_t beat;
        beat = to_send.pop_front();
        if (beat.first) begin
          segments[beat.segment].first_element = accepted;
        end
        if (!(beat.first && segments[beat.segment].empty)) begin
          element_t element;
          element.data = beat.data;
          element.tone = beat.tone;
          element.segment = beat.segment;
          element.first = beat.first;
          element.accepted_cycle = cycle;
          elements.push_back(element);
          accept_cycles.push_back(cycle);
          accepted++;
        end
      end
      if (!eq_valid || eq_ready) begin
        if (to_send.size() > 0 && $urandom_range(1, 100) <= valid_percent) begin
          beat_t next;
          segment_t segment;
          next = to_send[0];
          segment = segments[next.segment];
          eq_valid <= 1'b1;
          eq_data <= next.data;
          eq_tone <= next.tone;
          eq_first <= next.first;
          eq_empty <= next.first ? segment.empty : 1'($urandom_range(0, 1));
          eq_carrier <= next.first ? segment.carrier : 1'($urandom_range(0, 1));
          eq_subframe <= next.first ? segment.subframe : 4'($urandom_range(0, 15));
          eq_symbol <= next.first ? segment.symbol : 4'($urandom_range(0, 15));
        end else begin
          eq_valid <= 1'b0;
          eq_data <= 104'($urandom);
        end
      end

      // write side
      if (tail_ptr != pointer_of(tail_count)) begin
        int write_delay;
        write_delay = cycle - accept_cycles.pop_front();
        if (write_delay < write_delay_least) begin
          write_delay_least = write_delay;
        end
        tail_count++;
        if (tail_ptr != pointer_of(tail_count)) begin
          fail("tail_ptr moved by more than one entry");
        end
      end

      if (seg_start) begin
        segment_t segment;
        segment = segments[seg_seen];
        if (seg_empty != segment.empty || seg_carrier != segment.carrier || seg_subframe != segment.subframe || seg_symbol != segment.symbol) begin
          fail($sformatf("segment %0d starts with the wrong tag or empty flag", seg_seen));
        end
        if (seg_ptr != pointer_of(segment.first_element)) begin
          fail($sformatf("segment %0d starts at %h, expected %h", seg_seen, seg_ptr, pointer_of(segment.first_element)));
        end
        decode_map <= segment.map;
        decode_enable <= segment.enable;
        decode_vshift <= segment.vshift;
        decode_dc <= segment.dc;
        decode_l4 <= segment.l4;
        if (!segment.empty) begin
          rd_segments.push_back(seg_seen);
        end
        seg_seen++;
      end

      // read issue
      if (head_ptr != pointer_of(issued)) begin
        fail("head_ptr does not count the reads");
      end
      if (rd_issue) begin
        if (issued >= rel_shown) begin
          fail($sformatf("entry %0d read before its release", issued));
        end
        if (issued >= tail_count) begin
          fail($sformatf("entry %0d read before it was written", issued));
        end
        if (rd_segments.size() > 0 && segments[rd_segments[0]].first_element == issued) begin
          if (!rd_seg_take) begin
            fail("first entry of a segment issued without rd_seg_take");
          end
          void'(rd_segments.pop_front());
        end else if (rd_seg_take) begin
          fail("rd_seg_take on an entry inside a segment");
        end
        issue_cycles.push_back(cycle);
        entry_cycles.push_back(cycle + 3);
        issue_elements.push_back(issued);
        issued++;
      end else if (rd_seg_take) begin
        fail("rd_seg_take without a read");
      end

      // rd_entry three cycles after the issue
      if (rd_valid) begin
        int index;
        element_t element;
        logic [11:0] decoded;
        index = issue_elements.pop_front();
        if (entry_cycles.pop_front() != cycle) begin
          fail($sformatf("entry %0d on rd_entry later or earlier than three cycles after its read", index));
        end
        element = elements[index];
        decoded = decode_of(element);
        if (rd_entry[114:0] != {element.tone, element.data}) begin
          fail($sformatf("entry %0d read back wrong", index));
        end
        if (rd_entry[126:123] != decoded[11:8] || (decoded[9:8] != 0 && rd_entry[122:115] != decoded[7:0])) begin
          fail($sformatf("entry %0d decoded as hit %b port %b m %0d, expected hit %b port %b m %0d", index, rd_entry[124:123], rd_entry[126:125], rd_entry[122:115], decoded[9:8], decoded[11:10], decoded[7:0]));
        end
      end

      // release
      case (release_mode)
        0: begin
          if ($urandom_range(0, 9) < 3) begin
            rel_count = rel_count + $urandom_range(0, tail_count - rel_count);
          end
        end
        1: begin
          rel_count = tail_count;
        end
        default: begin
        end
      endcase
      rel_ptr <= pointer_of(rel_count);
      rel_shown = rel_count;

      // dm_* holds while it waits
      if (last_dm_valid && !last_dm_ready) begin
        if (!dm_valid || dm_data != last_dm_data || {dm_first, dm_carrier, dm_subframe, dm_symbol, dm_tone} != last_dm_tag) begin
          fail("dm_* changed while waiting for dm_ready");
        end
      end

      // Each element must show on dm_* 10 cycles after its read issue, or
      // in the cycle after its predecessor left if that is later.
      if (dm_valid && !head_seen) begin
        int expected_cycle;
        expected_cycle = issue_cycles[0] + LATENCY;
        if (last_transfer + 1 > expected_cycle) begin
          expected_cycle = last_transfer + 1;
        end
        if (cycle != expected_cycle) begin
          fail($sformatf("element %0d reached dm_data in cycle %0d, expected %0d (issued in %0d)", delivered, cycle, expected_cycle, issue_cycles[0]));
        end
        head_seen = 1'b1;
      end

      if (dm_valid && dm_ready) begin
        element_t element;
        segment_t segment;
        logic [127:0] expected;
        if (delivered >= elements.size()) begin
          fail("element on dm_* that never entered");
        end else begin
          element = elements[delivered];
          segment = segments[element.segment];
          if (cycle - element.accepted_cycle < through_least) begin
            through_least = cycle - element.accepted_cycle;
          end
          expected = expected_data(element);
          note_cases(element);
          if (bypass_history[issue_cycles[0] + BypassStage]) begin
            for (int y = 0; y < 4; y++)
              expected[32 * y + 24 +: 8] = 8'hFF;
            bypassed_seen++;
            if (!bypass_history[issue_cycles[0] + BypassStage - 1] || !bypass_history[issue_cycles[0] + BypassStage + 1])
              bypass_edges_seen++;
          end
          if (dm_data != expected) begin
            fail($sformatf("element %0d tone %0d: dm_data %h, expected %h", delivered, element.tone, dm_data, expected));
          end
          if (dm_first != element.first || dm_carrier != segment.carrier || dm_subframe != segment.subframe || dm_symbol != segment.symbol || dm_tone != element.tone) begin
            fail($sformatf("element %0d: wrong tag, tone or first flag", delivered));
          end
        end
        delivered++;
        total_delivered++;
        last_transfer = cycle;
        head_seen = 1'b0;
        void'(issue_cycles.pop_front());
      end

      // coverage of the stalls
      if (u_buffer.w_count != 0 && rd_issue && u_buffer.same_bank && !u_buffer.full) begin
        conflicts++;
      end
      if (u_buffer.w_count != 0 && u_buffer.full) begin
        full_cycles++;
      end
      if (last_eq_ready && last_eq_accept && !eq_ready) begin
        skid_fills++;
      end
      if (!dm_ready) begin
        ready_low_length++;
      end else begin
        if (ready_low_length >= 100) begin
          ready_low_runs++;
        end
        ready_low_length = 0;
      end
    end

    // segment offered to the read side
    if (rd_segments.size() > 0) begin
      segment_t front;
      front = segments[rd_segments[0]];
      rd_seg_valid <= 1'b1;
      rd_seg_start <= pointer_of(front.first_element);
      rd_seg_carrier <= front.carrier;
      rd_seg_subframe <= front.subframe;
      rd_seg_symbol <= front.symbol;
      rd_seg_map <= front.map;
      rd_seg_invn <= front.invn;
      rd_seg_erase <= front.erase;
    end else begin
      rd_seg_valid <= 1'b0;
      rd_seg_start <= 13'($urandom);
      rd_seg_carrier <= 1'($urandom);
    end

    // bypass, taken by the weighting at this edge
    bypass_history[cycle] = cfg_bypass;
    if (bypass_toggle > 0 && $urandom_range(1, bypass_toggle) == 1)
      cfg_bypass <= !cfg_bypass;

    // demapper
    case (ready_mode)
      0: dm_ready <= 1'($urandom_range(0, 9) < 6);
      1: dm_ready <= (cycle % 2) == 0;
      2: dm_ready <= (phase_cycle % 240) >= 200;
      default: dm_ready <= 1'b1;
    endcase

    last_dm_valid = dm_valid;
    last_dm_ready = dm_ready;
    last_dm_data = dm_data;
    last_dm_tag = {dm_first, dm_carrier, dm_subframe, dm_symbol, dm_tone};
    last_eq_ready = eq_ready;
    last_eq_accept = eq_valid && eq_ready;
    cycle++;
    phase_cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog after %0d cycles", cycle);
      $display("UNIT FAIL");
      $finish;
    end
  end

  // power map stand-in: one-cycle read, unknown after a cycle without one
  always @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (pm_rd_en[u]) begin
        pm_rd_data[u] <= power_memory[u][pm_rd_addr];
        if (!map_valid[u]) begin
          $display("ERROR cycle %0d: map %0d read while not valid", cycle, u);
          errors++;
        end
      end else begin
        pm_rd_data[u] <= 'x;
      end
    end
  end

  // phase helpers
  task automatic drain();
    while (to_send.size() > 0 || delivered < accepted || eq_valid) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic start_phase(input string name, input int ready, input int valid, input int release_rule);
    @(negedge clk);
    $display("phase %s from cycle %0d", name, cycle);
    ready_mode = ready;
    valid_percent = valid;
    release_mode = release_rule;
    phase_cycle = 0;
  endtask

  task automatic fill_power();
    for (int u = 0; u < 8; u++) begin
      for (int m = 0; m < 256; m++) begin
        for (int a = 0; a < 4; a++) begin
          power_memory[u][m][16 * a +: 16] = 16'($urandom_range(0, 65535) >> $urandom_range(0, 16));
        end
        if ($urandom_range(0, 15) == 0) begin
          power_memory[u][m] = '0;
        end
      end
    end
  endtask

  // Drops everything the bench expected once the units are reset.
  task automatic restart_model();
    segments.delete();
    to_send.delete();
    elements.delete();
    rd_segments.delete();
    issue_cycles.delete();
    issue_elements.delete();
    entry_cycles.delete();
    accept_cycles.delete();
    accepted = 0;
    seg_seen = 0;
    tail_count = 0;
    rel_count = 0;
    issued = 0;
    delivered = 0;
    last_transfer = -100;
    head_seen = 1'b0;
  endtask

  initial begin
    int dc_tones[$];
    int accepted_at_hold;
    int held_accepted;

    fill_power();
    map_valid = 8'hff;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // random traffic, partial releases
    start_phase("mixed", 0, 80, 0);
    map_valid = 8'b1011_0111;
    add_random_segments(60, 60);
    drain();

    // Output at half rate against a streaming source keeps a fill that
    // passes every multiple of 12, so reads and writes meet on one bank.
    start_phase("toggle", 1, 100, 1);
    map_valid = 8'hff;
    add_random_segments(40, 60);
    drain();

    // long stretches of dm_ready low
    start_phase("stall", 2, 100, 1);
    map_valid = 8'b0111_1110;
    add_random_segments(30, 50);
    drain();

    // beside the LTE DC tone, at the ends of the LTE band and on the DC tone
    start_phase("dc", 3, 90, 0);
    map_valid = 8'hff;
    for (int d = 0; d < 8; d++) begin
      int dc;
      dc = (d < 4) ? 636 : $urandom_range(601, 670);
      dc_tones = {dc - 601, dc - 600, dc - 2, dc - 1, dc, dc + 1, dc + 2, dc + 600, dc + 601};
      add_segment(dc_tones.size(), 1'b1, 1'b1, dc, dc_tones);
    end
    drain();

    // buffer full: nothing released until the source has been held off
    start_phase("full", 3, 100, 2);
    add_random_segments(140, 60);
    accepted_at_hold = accepted;
    while (eq_ready || phase_cycle < 100) begin
      @(negedge clk);
    end
    repeat (300) begin
      @(negedge clk);
      if (eq_ready) begin
        fail("eq_ready rose while the buffer was full");
      end
    end
    held_accepted = accepted - accepted_at_hold;
    $display("held %0d elements with nothing released", held_accepted);
    if (held_accepted < ENTRIES || held_accepted > ENTRIES + 5) begin
      fail($sformatf("buffer held %0d elements", held_accepted));
    end
    release_mode = 1;
    drain();

    // bypass changing every few cycles while elements pass at full and half rate
    start_phase("bypass", 0, 100, 1);
    bypass_toggle = 12;
    add_random_segments(30, 60);
    drain();
    start_phase("bypass toggle", 1, 100, 1);
    add_random_segments(20, 60);
    drain();
    bypass_toggle = 0;
    cfg_bypass <= 1'b0;

    // core reset in mid-traffic, then traffic from the first cycle after it
    start_phase("reset", 0, 100, 1);
    add_random_segments(20, 40);
    repeat (150) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    restart_model();
    rel_shown = 0;
    rst_n = 1'b1;
    add_random_segments(20, 40);
    drain();

    // report
    $display("elements %0d, conflicts %0d, skid fills %0d, full cycles %0d, long ready-low runs %0d", total_delivered, conflicts, skid_fills, full_cycles, ready_low_runs);
    $display("hits %0d, beside DC %0d, no power %0d, erased %0d (at threshold %0d), table %0d (top %0d, at -32 %0d), unity below -32 %0d", hits_seen, dc_edge_seen, no_power_seen, erase_seen, erase_edge_seen, table_seen, table_top_seen, low_edge_seen, unity_low_seen);
    if (conflicts == 0 || skid_fills == 0 || full_cycles == 0 || ready_low_runs == 0) begin
      fail("a stall case was never reached");
    end

    // An element taken into an idle write side is in its SRAM, and counted
    // by tail_ptr, four cycles after the cycle of its transfer.
    $display("fastest write %0d cycles, fastest transfer to transfer %0d cycles", write_delay_least, through_least);
    if (write_delay_least != 4) begin
      fail($sformatf("fastest write took %0d cycles after the transfer", write_delay_least));
    end
    $display("bypassed %0d, of them %0d beside a change of the bit", bypassed_seen, bypass_edges_seen);
    if (bypassed_seen == 0 || bypass_edges_seen == 0) begin
      fail("no element was bypassed beside a change of the bit");
    end
    if (hits_seen == 0 || dc_edge_seen == 0 || no_power_seen == 0 || erase_seen == 0 || erase_edge_seen == 0 || table_seen == 0 || table_top_seen == 0 || low_edge_seen == 0 || unity_low_seen == 0) begin
      fail("a weight case was never reached");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
