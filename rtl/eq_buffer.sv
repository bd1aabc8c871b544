// Equalizer buffer: a 3072-entry circular queue in twelve 256x128 banks,
// entry e in bank e mod 12 at address e div 12. Elements from the equalizer
// pass an input stage with one skid entry, are decoded into LTE pilot index
// and CRS hits with their segment's snapshot, and are written at tail_ptr.
// Only beats of an open carrier symbol are written, and a first beat waits
// while the sequencer has no free segment. Weighting reads at head_ptr. On a
// bank shared by a read and a write in one cycle the read goes first and the
// write waits in a two-entry write stage.
module eq_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             eq_valid,
  output logic             eq_ready,
  input  logic [103:0]     eq_data,
  input  logic             eq_first,
  input  logic             eq_empty,
  input  logic             eq_carrier,
  input  logic [3:0]       eq_subframe,
  input  logic [3:0]       eq_symbol,
  input  logic [10:0]      eq_tone,

  output logic             seg_start,
  output logic             seg_empty,
  output logic             seg_carrier,
  output logic [3:0]       seg_subframe,
  output logic [3:0]       seg_symbol,
  output logic [12:0]      seg_ptr,
  input  logic             seg_hold,
  input  logic             decode_map,
  input  logic [1:0]       decode_enable,
  input  logic [1:0][2:0]  decode_vshift,
  input  logic [10:0]      decode_dc,
  input  logic             decode_l4,
  output logic [12:0]      tail_ptr,

  output logic [12:0]      head_ptr,
  input  logic             rd_issue,
  output logic [126:0]     rd_entry,
  output logic             rd_valid
);

  localparam int BANKS = 12;

  typedef struct packed {
    logic [103:0] data;
    logic [10:0]  tone;
    logic         first;
    logic         empty;
    logic         carrier;
    logic [3:0]   subframe;
    logic [3:0]   symbol;
  } beat_t;

  // Pointers are {wrap, address, bank} with the bank counting 0 to 11.
  function automatic logic [12:0] next_entry(input logic [12:0] ptr);
    logic       wrap;
    logic [7:0] address;
    logic [3:0] bank;
    {wrap, address, bank} = ptr;
    if (bank == 4'd11) begin
      bank = 4'd0;
      wrap = wrap ^ (address == 8'd255);
      address = address + 8'd1;
    end else begin
      bank = bank + 4'd1;
    end
    return {wrap, address, bank};
  endfunction

  // Quotient and remainder by 6 for the two halves of an index
  // k = 64 h + l. Since 64 h = 60 h + 4 h, k div 6 = 10 h + (4 h + l) div 6.
  // The remainder of 4 h is even and is kept halved.
  function automatic logic [31:0][9:0] high_table();
    for (int h = 0; h < 32; h++) begin
      high_table[h] = {8'(10 * h + (4 * h) / 6), 2'((4 * h) % 6 / 2)};
    end
  endfunction

  function automatic logic [63:0][6:0] low_table();
    for (int l = 0; l < 64; l++) begin
      low_table[l] = {4'(l / 6), 3'(l % 6)};
    end
  endfunction

  localparam logic [31:0][9:0]  HIGH_DIVMOD = high_table();
  localparam logic [63:0][6:0]  LOW_DIVMOD  = low_table();

  // Stage A and the input stage move together whenever advance is
  // high. It is a register, so the read issue of the same cycle never
  // reaches them or seg_start. The head beat moves on with it unless it
  // starts a segment while the segment queue is full.
  logic advance;
  logic move;

  // input stage
  // The pin registers load whenever eq_ready is high. A beat that cannot
  // move on while a new one arrives drops into the skid entry, and eq_ready
  // stays low for as long as the skid entry is full.
  beat_t input_beat;
  logic  input_valid;
  beat_t skid_beat;
  logic  skid_valid;
  logic  skid_load;
  logic  skid_valid_next;
  logic  input_clk;
  logic  skid_clk;

  assign skid_load = eq_ready & input_valid & ~move;
  assign skid_valid_next = skid_valid ? ~move : skid_load;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (eq_ready | ~rst_n),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_beat.data <= eq_data;
    input_beat.tone <= eq_tone;
    input_beat.first <= eq_first;
    input_beat.empty <= eq_empty;
    input_beat.carrier <= eq_carrier;
    input_beat.subframe <= eq_subframe;
    input_beat.symbol <= eq_symbol;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= input_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      eq_ready <= 1'b0;
    end else begin
      if (eq_ready) begin
        input_valid <= eq_valid;
      end else if (move & ~skid_valid) begin
        input_valid <= 1'b0;
      end
      skid_valid <= skid_valid_next;
      eq_ready <= ~skid_valid_next;
    end
  end

  // segment start
  // A segment starts as its first beat leaves the input stage, so the
  // snapshot on decode_* is valid from the cycle that beat reaches stage A.
  beat_t       head_beat;
  logic        head_valid;
  logic        head_marker;
  logic        head_writes;
  logic        in_segment;
  logic        a_load;
  logic [12:0] alloc_ptr;

  assign head_beat = skid_valid ? skid_beat : input_beat;
  assign head_valid = skid_valid | input_valid;
  assign head_marker = head_beat.first & head_beat.empty;
  assign move = advance & ~(head_valid & head_beat.first & ~head_beat.empty & seg_hold);

  // Beats after a core reset or an empty marker belong to no segment until
  // the next first beat, so they are dropped rather than written under the
  // previous segment's tag.
  assign head_writes = head_valid & ~head_marker & (head_beat.first | in_segment);
  assign a_load = move & head_writes;

  assign seg_start = move & head_valid & head_beat.first;
  assign seg_empty = head_beat.empty;
  assign seg_carrier = head_beat.carrier;
  assign seg_subframe = head_beat.subframe;
  assign seg_symbol = head_beat.symbol;
  assign seg_ptr = alloc_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
    end else if (a_load) begin
      alloc_ptr <= next_entry(alloc_ptr);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
    end else if (seg_start) begin
      in_segment <= ~head_beat.empty;
    end
  end

  // tone split by 6
  // The tone's share of the decode is done on its way into stage A, because
  // the segment's DC index is only known once the beat is there.
  logic [9:0] tone_high;
  logic [6:0] tone_low;
  logic [3:0] tone_remainder_sum;
  logic       tone_carry;

  assign tone_high = HIGH_DIVMOD[head_beat.tone[10:6]];
  assign tone_low = LOW_DIVMOD[head_beat.tone[5:0]];
  assign tone_remainder_sum = {1'b0, tone_high[1:0], 1'b0} + {1'b0, tone_low[2:0]};
  assign tone_carry = tone_remainder_sum >= 4'd6;

  // stage A: pilot index, offset and hits
  logic         a_valid;
  logic [103:0] a_data;
  logic [10:0]  a_tone;
  logic [7:0]   a_tone_quotient;
  logic [2:0]   a_tone_remainder;
  logic         a_clk;

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_data <= head_beat.data;
    a_tone <= head_beat.tone;
    a_tone_quotient <= tone_high[9:2] + {4'd0, tone_low[6:3]} + {7'd0, tone_carry};
    a_tone_remainder <= tone_carry ? 3'(tone_remainder_sum - 4'd6) : tone_remainder_sum[2:0];
  end

  // With t = 6 tq + tr and DC = 6 dq + dr, the LTE index k = t - DC + 600
  // below the DC tone and t - DC + 599 above it gives m = tq - dq + 100 and
  // o = tr - dr, less one above the DC, with a borrow from m when o < 0.
  logic [9:0]         dc_high;
  logic [6:0]         dc_low;
  logic [3:0]         dc_remainder_sum;
  logic               dc_carry;
  logic [2:0]         dc_remainder;
  logic signed [11:0] dc_offset;
  logic               below;
  logic               above;
  logic               candidate;
  logic [3:0]         offset_difference;
  logic               borrow;
  logic [2:0]         offset;
  logic [7:0]         pilot;
  logic [1:0]         hit;
  logic [1:0]         port;
  logic [1:0][3:0]    port_difference;
  logic [1:0][2:0]    port_relative;

  assign dc_high = HIGH_DIVMOD[decode_dc[10:6]];
  assign dc_low = LOW_DIVMOD[decode_dc[5:0]];
  assign dc_remainder_sum = {1'b0, dc_high[1:0], 1'b0} + {1'b0, dc_low[2:0]};
  assign dc_carry = dc_remainder_sum >= 4'd6;
  assign dc_remainder = dc_carry ? 3'(dc_remainder_sum - 4'd6) : dc_remainder_sum[2:0];

  assign dc_offset = signed'({1'b0, a_tone}) - signed'({1'b0, decode_dc});
  assign below = dc_offset[11];
  assign above = ~below & (dc_offset != 12'sd0);
  assign candidate = below ? (dc_offset >= -12'sd600) : (above & (dc_offset <= 12'sd600));

  assign offset_difference = {1'b0, a_tone_remainder} - {1'b0, dc_remainder} - {3'd0, above};
  assign borrow = offset_difference[3];
  assign offset = borrow ? 3'(offset_difference + 4'd6) : offset_difference[2:0];
  assign pilot = a_tone_quotient + 8'd100 - dc_high[9:2] - {4'd0, dc_low[6:3]} - {7'd0, dc_carry} - {7'd0, borrow};

  // The two ports of a neighbor sit three tones apart, at v_p + vshift with
  // v = (0, 3) in symbol l = 0 and (3, 0) in l = 4.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      port_difference[j] = {1'b0, offset} - {1'b0, decode_vshift[j]};
      port_relative[j] = port_difference[j][3] ? 3'(port_difference[j] + 4'd6) : port_difference[j][2:0];
      hit[j] = decode_map & decode_enable[j] & candidate & (port_relative[j] == 3'd0 || port_relative[j] == 3'd3);
      port[j] = hit[j] & ((port_relative[j] == 3'd3) ^ decode_l4);
    end
  end

  // write stage
  // The head entry drives the SRAM write data and waits while its bank is
  // read or the buffer is full. The second entry catches the element that
  // was already on its way, and advance drops until the stage has room.
  logic [1:0]   w_count;
  logic [1:0]   w_count_next;
  logic [126:0] w_head;
  logic [126:0] w_second;
  logic [126:0] a_entry;
  logic         w_push;
  logic         w_head_load;
  logic         w_second_load;
  logic         full;
  logic         same_bank;
  logic         write_go;
  logic         w_head_clk;
  logic         w_second_clk;

  assign a_entry = {port, hit, pilot, a_tone, a_data};
  assign full = tail_ptr == {~head_ptr[12], head_ptr[11:0]};
  assign same_bank = tail_ptr[3:0] == head_ptr[3:0];
  assign write_go = (w_count != 2'd0) & ~full & ~(rd_issue & same_bank);
  assign w_push = advance & a_valid;
  assign w_head_load = (w_push & ((w_count == 2'd0) | write_go)) | (write_go & (w_count == 2'd2));
  assign w_second_load = w_push & (w_count == 2'd1) & ~write_go;
  assign w_count_next = w_count + 2'(w_push) - 2'(write_go);

  clock_gate u_w_head_gate (
    .clk         (clk),
    .enable      (w_head_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (w_head_clk)
  );

  always_ff @(posedge w_head_clk) begin
    w_head <= (w_count == 2'd2) ? w_second : a_entry;
  end

  clock_gate u_w_second_gate (
    .clk         (clk),
    .enable      (w_second_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (w_second_clk)
  );

  always_ff @(posedge w_second_clk) begin
    w_second <= a_entry;
  end

  // stage valids and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
      a_valid <= 1'b0;
      w_count <= '0;
      tail_ptr <= '0;
      head_ptr <= '0;
    end else begin
      advance <= w_count_next != 2'd2;
      if (advance) begin
        a_valid <= a_load;
      end
      w_count <= w_count_next;
      if (write_go) begin
        tail_ptr <= next_entry(tail_ptr);
      end
      if (rd_issue) begin
        head_ptr <= next_entry(head_ptr);
      end
    end
  end

  // banks
  logic [BANKS-1:0]        read_bank;
  logic [BANKS-1:0]        write_bank;
  logic [BANKS-1:0]        capture_bank;
  logic [BANKS-1:0]        select_bank;
  logic [BANKS-1:0][127:0] bank_rdata;
  logic [BANKS-1:0][126:0] capture;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         capture_clk;
    logic [126:0] captured;

    assign read_bank[b] = rd_issue & (head_ptr[3:0] == 4'(b));
    assign write_bank[b] = write_go & (tail_ptr[3:0] == 4'(b));

    sram_256x128 u_ram (
      .clk   (clk),
      .ce    (read_bank[b] | write_bank[b]),
      .we    (write_bank[b]),
      .addr  (read_bank[b] ? head_ptr[11:4] : tail_ptr[11:4]),
      .wdata ({1'b0, w_head}),
      .rdata (bank_rdata[b])
    );

    // Only the bank that was read captures, one cycle after the read.
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_bank[b] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= bank_rdata[b][126:0];
    end

    assign capture[b] = captured;
  end

  // read side
  logic [126:0] selected;
  logic         entry_clk;

  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected = selected | ({127{select_bank[b]}} & capture[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_bank <= '0;
      select_bank <= '0;
      rd_valid <= 1'b0;
    end else begin
      capture_bank <= read_bank;
      select_bank <= capture_bank;
      rd_valid <= |select_bank;
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      ((|select_bank) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    rd_entry <= selected;
  end

endmodule
