// Symbol sequencer. The FFT side keeps a table of four CRS symbol records,
// each with its state and a configuration snapshot per carrier, and starts
// the estimation of the extracted record once every record opened before it
// is retired. Records retire in any order. The equalizer side keeps a queue
// of 16 buffer segments, decodes each against its record, and moves the
// release pointer through them in order, holding map segments until their
// record is estimated or skipped. A new segment waits while the queue is full.
module sequencer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [1:0][1:0][2:0] cfg_vshift,
  input  logic [1:0][1:0]      cfg_enable,
  input  logic [1:0][10:0]     cfg_dc,
  input  logic [1:0][1:0][7:0] cfg_window,
  input  logic [1:0][3:0][7:0] cfg_invn,
  input  logic [1:0][7:0]      cfg_erase,
  input  logic [2:0]           cfg_avg_shift,
  input  logic                 clear_req,
  output logic                 clear_ack,

  input  logic                 sym_start,
  input  logic                 sym_carrier,
  input  logic [3:0]           sym_subframe,
  input  logic [3:0]           sym_symbol,
  input  logic                 sym_complete,
  output logic                 extract_en,

  output logic                 est_start,
  output logic [1:0][1:0]      est_enable,
  output logic [1:0][1:0][7:0] est_window,
  output logic                 est_clear,
  output logic [2:0]           est_shift,
  input  logic                 est_done,
  input  logic                 est_busy,

  input  logic                 seg_start,
  input  logic                 seg_empty,
  input  logic                 seg_carrier,
  input  logic [3:0]           seg_subframe,
  input  logic [3:0]           seg_symbol,
  input  logic [12:0]          seg_ptr,
  output logic                 seg_hold,
  output logic                 decode_map,
  output logic [1:0]           decode_enable,
  output logic [1:0][2:0]      decode_vshift,
  output logic [10:0]          decode_dc,
  output logic                 decode_l4,
  input  logic [12:0]          tail_ptr,
  input  logic [12:0]          head_ptr,

  output logic [12:0]          rel_ptr,
  output logic                 rd_seg_valid,
  output logic [12:0]          rd_seg_start,
  output logic                 rd_seg_carrier,
  output logic [3:0]           rd_seg_subframe,
  output logic [3:0]           rd_seg_symbol,
  output logic                 rd_seg_map,
  output logic [3:0][7:0]      rd_seg_invn,
  output logic [7:0]           rd_seg_erase,
  input  logic                 rd_seg_take,

  output logic [31:0]          stat_estimated,
  output logic [31:0]          stat_skipped,
  output logic [31:0]          stat_errors,
  output logic [31:0]          stat_est_cycles
);

  typedef enum logic [2:0] {
    EXTRACTING = 3'd0,
    EXTRACTED  = 3'd1,
    ESTIMATING = 3'd2,
    ESTIMATED  = 3'd3,
    SKIPPED    = 3'd4
  } record_state_t;

  function automatic logic [7:0] tag_index(input logic [3:0] subframe, input logic [3:0] symbol);
    return 8'(subframe) * 8'd14 + 8'(symbol);
  endfunction

  function automatic logic is_crs(input logic [3:0] symbol);
    return (symbol == 4'd0) || (symbol == 4'd4) || (symbol == 4'd7) || (symbol == 4'd11);
  endfunction

  // later when (a - b) mod 140 lies in 1 to 69
  function automatic logic is_later(input logic [7:0] a, input logic [7:0] b);
    if (a > b)
      return (a - b) <= 8'd69;
    else
      return (b - a) >= 8'd71;
  endfunction

  // buffer pointers count {wrap, address, bank} with bank 0 to 11
  function automatic logic [12:0] next_entry(input logic [12:0] entry);
    if (entry[3:0] == 4'd11)
      return {entry[12:4] + 9'd1, 4'd0};
    else
      return {entry[12:4], entry[3:0] + 4'd1};
  endfunction

  // record table
  logic [3:0]      record_valid;
  record_state_t   record_state [4];
  logic [3:0]      record_passed;
  logic [7:0]      record_tag [4];
  logic [3:0]      record_earlier [4];

  logic [1:0]      snap_enable [4][2];
  logic [1:0][2:0] snap_vshift [4][2];
  logic [10:0]     snap_dc [4][2];
  logic [1:0][7:0] snap_window [4][2];
  logic [3:0][7:0] snap_invn [4][2];
  logic [7:0]      snap_erase [4][2];

  // current carrier symbol on the FFT side
  logic            fft_carrier;
  logic [1:0]      open_slot;
  logic [1:0]      complete;
  logic [7:0]      fft_tag;
  logic            fft_seen;

  // segment queue
  logic [4:0]      seg_wr;
  logic [4:0]      seg_rel;
  logic [4:0]      seg_rd;
  logic [15:0]     seg_unreleased;
  logic [12:0]     seg_begin [16];
  logic            seg_tag_carrier [16];
  logic [3:0]      seg_tag_subframe [16];
  logic [3:0]      seg_tag_symbol [16];
  logic [15:0]     seg_map;
  logic [1:0]      seg_slot [16];
  logic [3:0][7:0] seg_invn [16];
  logic [7:0]      seg_erase [16];

  logic            clear_armed;

  // extractor drain
  // The extractor writes a pilot five cycles after its tone is accepted,
  // while sym_complete comes with the tone. Estimation therefore waits seven
  // cycles after a record is extracted, so its first pilot store read comes
  // after the last write.
  logic [2:0] settle;

  // record lookups
  logic [3:0]  estimated_or_skipped;
  logic [3:0]  holds_store;
  logic [3:0]  referenced;
  logic [3:0]  retire;
  logic [3:0]  kept;
  logic        due;
  logic        est_begin;
  logic        est_finish;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      estimated_or_skipped[r] = record_valid[r] & ((record_state[r] == ESTIMATED) | (record_state[r] == SKIPPED));
      holds_store[r]          = record_valid[r] & ((record_state[r] == EXTRACTED) | (record_state[r] == ESTIMATING));
    end
  end

  // A record is held by a map segment only until that segment's entries are
  // released. Weighting keeps the segment's scale, so a record whose entries
  // wait for the demapper can still be retired.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      referenced[r] = 1'b0;
      for (int i = 0; i < 16; i++)
        referenced[r] = referenced[r] | (seg_unreleased[i] & seg_map[i] & (seg_slot[i] == 2'(r)));
      retire[r] = estimated_or_skipped[r] & record_passed[r] & ~referenced[r];
    end
  end

  assign kept = record_valid & ~retire;

  // Only one record holds the pilot store, and it sits at open_slot.
  assign due        = record_valid[open_slot] & (record_state[open_slot] == EXTRACTED)
                    & ~|(record_earlier[open_slot] & record_valid);
  assign est_begin  = due & (settle == 3'd0) & (head_ptr == rel_ptr);
  assign est_finish = est_done & record_valid[open_slot] & (record_state[open_slot] == ESTIMATING);

  // FFT side
  logic [7:0] sym_tag;
  logic       sym_crs;
  logic [3:0] sym_match;
  logic       sym_hit;
  logic [1:0] sym_slot;
  logic       open_extracting;
  logic       carrier_done;
  logic       becomes_extracted;
  logic       still_extracting;
  logic       store_busy;
  logic       table_full;
  logic [1:0] free_slot;
  logic       seen_again;
  logic       skip_open;
  logic       match_extracting;
  logic       match_skipped;
  logic       opens;
  logic       opens_extracting;
  logic       full_skip;
  logic       snapshot_take;
  logic [1:0] snapshot_slot;
  logic       clear_move;
  logic [1:0] skip_add;

  assign sym_tag = tag_index(sym_subframe, sym_symbol);
  assign sym_crs = is_crs(sym_symbol);

  always_comb begin
    sym_slot = 2'd0;
    for (int r = 0; r < 4; r++) begin
      sym_match[r] = sym_crs & record_valid[r] & (record_tag[r] == sym_tag);
      if (sym_match[r])
        sym_slot = 2'(r);
    end
  end

  assign sym_hit = |sym_match;

  // A completion is applied before a first tone in the same cycle, because it
  // belongs to the carrier symbol that the first tone ends.
  assign open_extracting   = extract_en & (record_state[open_slot] == EXTRACTING);
  assign carrier_done      = sym_complete & open_extracting;
  assign becomes_extracted = carrier_done & complete[~fft_carrier];
  assign still_extracting  = open_extracting & ~becomes_extracted;

  assign store_busy = ((|holds_store) & ~est_finish) | becomes_extracted;
  assign table_full = &kept;

  always_comb begin
    free_slot = 2'd0;
    for (int r = 3; r >= 0; r--)
      if (!kept[r])
        free_slot = 2'(r);
  end

  // Only the first fft_first of a CRS tag opens a record or counts. A later
  // first tone of the same tag, before one of another tag, does neither,
  // whether the table was full at the first or the record has retired since.
  assign seen_again = fft_seen & (fft_tag == sym_tag);

  assign skip_open        = sym_start & still_extracting & ~sym_match[open_slot];
  assign match_extracting = still_extracting & sym_match[open_slot];
  assign match_skipped    = sym_hit & (record_state[sym_slot] == SKIPPED);
  assign opens            = sym_start & sym_crs & ~sym_hit & ~table_full & ~seen_again;
  assign opens_extracting = opens & ~store_busy;
  assign full_skip        = sym_start & sym_crs & ~sym_hit & table_full & ~seen_again;
  assign snapshot_take    = opens | (sym_start & (match_extracting | match_skipped));
  assign snapshot_slot    = opens ? free_slot : sym_slot;
  assign clear_move       = opens_extracting & clear_req & ~clear_ack;

  assign skip_add = 2'(skip_open) + 2'(opens & store_busy) + 2'(full_skip);

  // equalizer side
  logic [7:0] seg_tag;
  logic       seg_crs;
  logic [3:0] seg_match;
  logic       seg_hit;
  logic [1:0] seg_hit_slot;
  logic       seg_full;
  logic       seg_alloc;
  logic       error_add;
  logic [4:0] seg_free;

  assign seg_tag = tag_index(seg_subframe, seg_symbol);
  assign seg_crs = is_crs(seg_symbol);

  // A record retiring in this cycle is not matched, so no segment can name a
  // freed slot.
  always_comb begin
    seg_hit_slot = 2'd0;
    for (int r = 0; r < 4; r++) begin
      seg_match[r] = seg_crs & kept[r] & (record_tag[r] == seg_tag);
      if (seg_match[r])
        seg_hit_slot = 2'(r);
    end
  end

  assign seg_hit = |seg_match;

  // A segment entry is free once it is fully released and taken by the read
  // side. The read side is never more than one segment ahead of release.
  assign seg_free  = (seg_rd == seg_rel + 5'd1) ? seg_rel : seg_rd;
  assign seg_full  = (seg_wr[3:0] == seg_free[3:0]) & (seg_wr[4] != seg_free[4]);
  assign seg_hold  = seg_full;
  assign seg_alloc = seg_start & ~seg_empty;
  assign error_add = seg_start & ~seg_empty & seg_crs & ~seg_hit;

  // record state
  record_state_t state_next [4];
  logic [3:0]    valid_next;
  logic [3:0]    passed_next;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      state_next[r]  = record_state[r];
      valid_next[r]  = record_valid[r];
      passed_next[r] = record_passed[r];

      if (est_finish && (open_slot == 2'(r)))
        state_next[r] = ESTIMATED;
      if (becomes_extracted && (open_slot == 2'(r)))
        state_next[r] = EXTRACTED;
      if (skip_open && (open_slot == 2'(r)))
        state_next[r] = SKIPPED;
      if (est_begin && (open_slot == 2'(r)))
        state_next[r] = ESTIMATING;

      if (seg_start && record_valid[r] && is_later(seg_tag, record_tag[r]))
        passed_next[r] = 1'b1;

      if (retire[r])
        valid_next[r] = 1'b0;

      if (opens && (free_slot == 2'(r))) begin
        valid_next[r]  = 1'b1;
        passed_next[r] = 1'b0;
        state_next[r]  = store_busy ? SKIPPED : EXTRACTING;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid  <= 4'd0;
      record_passed <= 4'd0;
    end else begin
      record_valid  <= valid_next;
      record_passed <= passed_next;
    end
  end

  // age order
  // A record opening takes every record still kept as earlier, and is taken
  // as earlier by none, so a reused slot carries no stale order.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (opens && (free_slot == 2'(r)))
        record_earlier[r] <= kept & ~(4'd1 << r);
      else if (opens)
        record_earlier[r][free_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    for (int r = 0; r < 4; r++)
      record_state[r] <= state_next[r];

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= 3'd0;
    else if (becomes_extracted)
      settle <= 3'd7;
    else if (settle != 3'd0)
      settle <= settle - 3'd1;
  end

  // carrier symbol context
  logic [1:0] complete_next;

  always_comb begin
    complete_next = complete;
    if (carrier_done)
      complete_next[fft_carrier] = 1'b1;
    if (sym_start && opens_extracting)
      complete_next = 2'b00;
    if (sym_start && match_extracting)
      complete_next[sym_carrier] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      extract_en <= 1'b0;
    else if (sym_start)
      extract_en <= match_extracting | opens_extracting;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fft_seen <= 1'b0;
    else if (sym_start)
      fft_seen <= sym_crs;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      open_slot <= 2'd0;
    else if (opens_extracting)
      open_slot <= free_slot;
  end

  always_ff @(posedge clk) begin
    complete <= complete_next;
    if (sym_start) begin
      fft_carrier <= sym_carrier;
      fft_tag     <= sym_tag;
    end
  end

  // record tag
  for (genvar r = 0; r < 4; r++) begin : g_record
    logic header_gclk;

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      ((opens & (free_slot == 2'(r))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (header_gclk)
    );

    logic [7:0] tag;

    always_ff @(posedge header_gclk) begin
      tag <= sym_tag;
    end

    assign record_tag[r]   = tag;

    // Opening a record loads both carriers' snapshots and clears the
    // enables of the carrier not yet seen, so a carrier whose first tone
    // never comes decodes no hits.
    for (genvar c = 0; c < 2; c++) begin : g_carrier
      logic snap_gclk;
      logic snap_write;

      assign snap_write = snapshot_take & (snapshot_slot == 2'(r)) & (opens | (sym_carrier == 1'(c)));

      clock_gate u_snap_gate (
        .clk         (clk),
        .enable      (snap_write | ~rst_n),
        .test_enable (scan_en),
        .gclk        (snap_gclk)
      );

      logic [1:0]      enable;
      logic [1:0][2:0] vshift;
      logic [10:0]     dc;
      logic [1:0][7:0] window;
      logic [3:0][7:0] invn;
      logic [7:0]      erase;

      always_ff @(posedge snap_gclk) begin
        enable    <= (sym_carrier == 1'(c)) ? cfg_enable[c] : 2'b00;
        vshift    <= cfg_vshift[c];
        dc        <= cfg_dc[c];
        window    <= cfg_window[c];
        invn      <= cfg_invn[c];
        erase     <= cfg_erase[c];
      end

      assign snap_enable[r][c] = enable;
      assign snap_vshift[r][c] = vshift;
      assign snap_dc[r][c]     = dc;
      assign snap_window[r][c] = window;
      assign snap_invn[r][c]   = invn;
      assign snap_erase[r][c]  = erase;
    end
  end

  // map clear handshake
  // The acknowledge is a level that rises when a record takes the request and
  // falls after the request has fallen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
      clear_armed      <= 1'b0;
    end else begin
      clear_ack <= clear_req & (clear_ack | clear_move);
      if (est_begin)
        clear_armed <= 1'b0;
      else if (clear_move)
        clear_armed <= 1'b1;
    end
  end

  // estimation start
  logic est_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      est_start <= 1'b0;
    else
      est_start <= est_begin;
  end

  clock_gate u_est_gate (
    .clk         (clk),
    .enable      (est_begin | ~rst_n),
    .test_enable (scan_en),
    .gclk        (est_gclk)
  );

  always_ff @(posedge est_gclk) begin
    est_enable[0] <= snap_enable[open_slot][0];
    est_enable[1] <= snap_enable[open_slot][1];
    est_window[0] <= snap_window[open_slot][0];
    est_window[1] <= snap_window[open_slot][1];
    est_clear     <= clear_armed;
    est_shift     <= cfg_avg_shift;
  end

  // segment entries
  for (genvar i = 0; i < 16; i++) begin : g_segment
    logic segment_gclk;

    clock_gate u_segment_gate (
      .clk         (clk),
      .enable      ((seg_alloc & (seg_wr[3:0] == 4'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (segment_gclk)
    );

    logic [12:0] begin_entry;
    logic        carrier;
    logic [3:0]  subframe;
    logic [3:0]  symbol;
    logic        map;
    logic [1:0]  slot;
    logic [3:0][7:0] invn;
    logic [7:0]  erase;

    always_ff @(posedge segment_gclk) begin
      begin_entry <= seg_ptr;
      carrier     <= seg_carrier;
      subframe    <= seg_subframe;
      symbol      <= seg_symbol;
      map         <= seg_hit;
      slot        <= seg_hit_slot;
      invn        <= snap_invn[seg_hit_slot][seg_carrier];
      erase       <= snap_erase[seg_hit_slot][seg_carrier];
    end

    assign seg_begin[i]        = begin_entry;
    assign seg_tag_carrier[i]  = carrier;
    assign seg_tag_subframe[i] = subframe;
    assign seg_tag_symbol[i]   = symbol;
    assign seg_map[i]          = map;
    assign seg_slot[i]         = slot;
    assign seg_invn[i]         = invn;
    assign seg_erase[i]        = erase;
  end

  // decode for the buffer write side
  logic decode_gclk;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (seg_start | ~rst_n),
    .test_enable (scan_en),
    .gclk        (decode_gclk)
  );

  always_ff @(posedge decode_gclk) begin
    if (!rst_n) begin
      decode_map    <= 1'b0;
      decode_enable <= 2'b00;
    end else begin
      decode_map    <= seg_hit;
      decode_enable <= seg_hit ? snap_enable[seg_hit_slot][seg_carrier] : 2'b00;
    end
  end

  always_ff @(posedge decode_gclk) begin
    decode_vshift <= snap_vshift[seg_hit_slot][seg_carrier];
    decode_dc     <= snap_dc[seg_hit_slot][seg_carrier];
    decode_l4     <= (seg_symbol == 4'd4) | (seg_symbol == 4'd11);
  end

  // end of the newest segment
  // An empty marker closes the newest segment at its own entry pointer, so
  // that segment can be passed by the release cursor and its record retired
  // without waiting for the next segment.
  logic        open_closed;
  logic [12:0] open_end;
  logic        marker_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      open_closed <= 1'b0;
    else if (seg_start)
      open_closed <= seg_empty;
  end

  clock_gate u_marker_gate (
    .clk         (clk),
    .enable      ((seg_start & seg_empty) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (marker_gclk)
  );

  always_ff @(posedge marker_gclk)
    open_end <= seg_ptr;

  // release
  logic       map_open;
  logic       rel_pending;
  logic [3:0] rel_index;
  logic [3:0] rel_next_index;
  logic       next_exists;
  logic       at_boundary;
  logic       current_ok;
  logic       next_ok;
  logic       rel_step;

  assign map_open       = ~est_start & ~est_busy;
  assign rel_pending    = seg_rel != seg_wr;
  assign rel_index      = seg_rel[3:0];
  assign rel_next_index = rel_index + 4'd1;
  assign next_exists    = (seg_rel + 5'd1) != seg_wr;
  assign at_boundary    = rel_pending & (next_exists ? (rel_ptr == seg_begin[rel_next_index])
                                                     : (open_closed & (rel_ptr == open_end)));

  assign current_ok = ~seg_map[rel_index]
                    | (map_open & estimated_or_skipped[seg_slot[rel_index]]);
  assign next_ok    = ~seg_map[rel_next_index]
                    | (map_open & estimated_or_skipped[seg_slot[rel_next_index]]);

  // Release steps one entry a cycle and crosses a segment boundary without a
  // bubble, so a held symbol leaves at the full read rate.
  assign rel_step = rel_pending & ~due & (at_boundary ? (next_exists & next_ok) : current_ok)
                  & (rel_ptr != tail_ptr);

  // read side
  logic [3:0] rd_index;
  logic       rd_taken;

  assign rd_index = seg_rd[3:0];
  assign rd_taken = rd_seg_take & rd_seg_valid;

  assign rd_seg_valid    = seg_rd != seg_wr;
  assign rd_seg_start    = seg_begin[rd_index];
  assign rd_seg_carrier  = seg_tag_carrier[rd_index];
  assign rd_seg_subframe = seg_tag_subframe[rd_index];
  assign rd_seg_symbol   = seg_tag_symbol[rd_index];
  assign rd_seg_map      = seg_map[rd_index];
  assign rd_seg_invn     = seg_invn[rd_index];
  assign rd_seg_erase    = seg_erase[rd_index];

  // queue pointers
  logic [4:0]  seg_rel_next;
  logic [4:0]  seg_rd_next;
  logic [15:0] seg_unreleased_next;

  assign seg_rel_next  = seg_rel + 5'(at_boundary);
  assign seg_rd_next   = seg_rd + 5'(rd_taken);

  always_comb begin
    seg_unreleased_next = seg_unreleased;
    if (seg_alloc)
      seg_unreleased_next[seg_wr[3:0]] = 1'b1;
    if (at_boundary)
      seg_unreleased_next[rel_index] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_wr   <= 5'd0;
      seg_rel  <= 5'd0;
      seg_rd   <= 5'd0;
      seg_unreleased <= 16'd0;
      rel_ptr  <= 13'd0;
    end else begin
      seg_wr   <= seg_wr + 5'(seg_alloc);
      seg_rel  <= seg_rel_next;
      seg_rd   <= seg_rd_next;
      seg_unreleased <= seg_unreleased_next;
      if (rel_step)
        rel_ptr <= next_entry(rel_ptr);
    end
  end

  // estimation length
  logic [16:0] est_count;
  logic        count_gclk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (est_start | est_busy | ~rst_n),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  // The count stops with est_busy, so one cycle after est_done it holds the
  // cycles from est_start to est_done.
  always_ff @(posedge count_gclk) begin
    if (est_start)
      est_count <= 17'd0;
    else
      est_count <= est_count + 17'd1;
  end

  // status counters
  // Counter events are registered first, which keeps the record lookups
  // and the 32-bit adders in separate cycles.
  logic        finish_event;
  logic [1:0]  skip_event;
  logic        error_event;
  logic        estimated_gclk;
  logic        skipped_gclk;
  logic        errors_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_event <= 1'b0;
      skip_event   <= 2'd0;
      error_event  <= 1'b0;
    end else begin
      finish_event <= est_finish;
      skip_event   <= skip_add;
      error_event  <= error_add;
    end
  end

  clock_gate u_estimated_gate (
    .clk         (clk),
    .enable      (finish_event | ~rst_n),
    .test_enable (scan_en),
    .gclk        (estimated_gclk)
  );

  always_ff @(posedge estimated_gclk) begin
    if (!rst_n) begin
      stat_estimated  <= 32'd0;
      stat_est_cycles <= 32'd0;
    end else begin
      stat_estimated  <= stat_estimated + 32'd1;
      stat_est_cycles <= 32'(est_count);
    end
  end

  clock_gate u_skipped_gate (
    .clk         (clk),
    .enable      ((skip_event != 2'd0) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (skipped_gclk)
  );

  always_ff @(posedge skipped_gclk) begin
    if (!rst_n)
      stat_skipped <= 32'd0;
    else
      stat_skipped <= stat_skipped + 32'(skip_event);
  end

  // At all ones the gate stays shut, so ERRORS holds there. The adder is
  // left as it was, to keep the change within a few spare cells.
  clock_gate u_errors_gate (
    .clk         (clk),
    .enable      ((error_event & ~&stat_errors) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (errors_gclk)
  );

  always_ff @(posedge errors_gclk) begin
    if (!rst_n)
      stat_errors <= 32'd0;
    else
      stat_errors <= stat_errors + 32'd1;
  end

endmodule
