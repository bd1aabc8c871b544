// Unit testbench of pilot_extractor, gold_sequence and pilot_store.
module pilot_extractor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 0.33895ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // stimulus signals
  logic                 fft_valid = 1'b0;
  logic                 fft_ready;
  logic [127:0]         fft_data = '0;
  logic                 fft_first = 1'b0;
  logic                 fft_carrier = 1'b0;
  logic [3:0]           fft_subframe = '0;
  logic [3:0]           fft_symbol = '0;
  logic                 fft_allow = 1'b0;
  logic [1:0][1:0][8:0] cfg_pci = '0;

  // The AXI register block holds the residue beside each PCI.
  logic [1:0][1:0][2:0] cfg_vshift;
  for (genvar c = 0; c < 2; c++) begin : g_vshift_carrier
    for (genvar j = 0; j < 2; j++) begin : g_vshift_neighbor
      assign cfg_vshift[c][j] = 3'(cfg_pci[c][j] % 9'd6);
    end
  end
  logic [1:0][1:0]      cfg_enable = '0;

  logic                 sym_start;
  logic                 sym_carrier;
  logic [3:0]           sym_subframe;
  logic [3:0]           sym_symbol;
  logic                 sym_complete;
  logic                 extract_en;
  logic                 extract_force = 1'b0;

  logic [15:0]          ps_wr_en;
  logic [7:0]           ps_wr_addr;
  logic [1:0][127:0]    ps_wr_data;

  logic                 init_mode = 1'b0;
  logic [15:0]          init_wr_en = '0;
  logic [7:0]           init_wr_addr = '0;
  logic [1:0][127:0]    init_wr_data = '0;
  logic [15:0]          rd_en = '0;
  logic [7:0]           rd_addr = '0;
  logic [15:0][63:0]    rd_data;

  int errors = 0;
  int checked_words = 0;
  int written_words = 0;

  // units under test
  pilot_extractor dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fft_valid    (fft_valid),
    .fft_ready    (fft_ready),
    .fft_data     (fft_data),
    .fft_first    (fft_first),
    .fft_carrier  (fft_carrier),
    .fft_subframe (fft_subframe),
    .fft_symbol   (fft_symbol),
    .cfg_pci      (cfg_pci),
    .cfg_vshift   (cfg_vshift),
    .cfg_enable   (cfg_enable),
    .sym_start    (sym_start),
    .sym_carrier  (sym_carrier),
    .sym_subframe (sym_subframe),
    .sym_symbol   (sym_symbol),
    .sym_complete (sym_complete),
    .extract_en   (extract_en),
    .ps_wr_en     (ps_wr_en),
    .ps_wr_addr   (ps_wr_addr),
    .ps_wr_data   (ps_wr_data)
  );

  pilot_store u_store (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (init_mode ? init_wr_en : ps_wr_en),
    .wr_addr (init_mode ? init_wr_addr : ps_wr_addr),
    .wr_data (init_mode ? init_wr_data : ps_wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  logic       gold_seed = 1'b0;
  logic [8:0] gold_cell = '0;
  logic [4:0] gold_slot = '0;
  logic [2:0] gold_symbol = '0;
  logic       gold_advance = 1'b0;
  logic       gold_even;
  logic       gold_odd;

  gold_sequence u_gold_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .seed    (gold_seed),
    .cell_id (gold_cell),
    .slot    (gold_slot),
    .symbol  (gold_symbol),
    .advance (gold_advance),
    .c_even  (gold_even),
    .c_odd   (gold_odd)
  );

  // reference arithmetic
  function automatic logic [419:0] gold_bits(input int pci, input int slot, input int symbol);
    logic [30:0] x1;
    logic [30:0] x2;
    logic [419:0] bits;
    int unsigned init;

    init = 1024 * (7 * (slot + 1) + symbol + 1) * (2 * pci + 1) + 2 * pci + 1;
    x1 = 31'd1;
    x2 = init[30:0];
    for (int n = 0; n < 1600 + 420; n++) begin
      if (n >= 1600)
        bits[n - 1600] = x1[0] ^ x2[0];
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
    return bits;
  endfunction

  function automatic logic [31:0] reference_estimate(input logic [31:0] tone, input logic c_real, input logic c_imag);
    int y_real;
    int y_imag;
    int r_real;
    int r_imag;
    int h_real;
    int h_imag;

    y_real = int'(signed'(tone[15:0]));
    y_imag = int'(signed'(tone[31:16]));
    r_real = c_real ? -1 : 1;
    r_imag = c_imag ? -1 : 1;
    h_real = (r_real * y_real + r_imag * y_imag) >>> 1;
    h_imag = (r_real * y_imag - r_imag * y_real) >>> 1;
    return {h_imag[15:0], h_real[15:0]};
  endfunction

  function automatic bit is_crs(input int symbol);
    return symbol == 0 || symbol == 4 || symbol == 7 || symbol == 11;
  endfunction

  function automatic logic [15:0] random_component();
    case ($urandom_range(7))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [127:0] random_tone();
    logic [127:0] tone;

    for (int i = 0; i < 8; i++)
      tone[16 * i +: 16] = random_component();
    return tone;
  endfunction

  // expected pilot store contents
  logic [63:0] expected [16][256];

  // sequencer stand-in for extract_en
  logic allow_pin;

  always_ff @(posedge clk) begin
    if (fft_valid && fft_ready)
      allow_pin <= fft_allow;
    if (!rst_n)
      extract_en <= 1'b0;
    else if (extract_force)
      extract_en <= 1'b1;
    else if (sym_start)
      extract_en <= allow_pin && is_crs(int'(sym_symbol));
  end

  // symbol event monitor
  logic       accepted;
  logic       accepted_first;
  logic [8:0] accepted_tag;
  logic       model_open;
  int         model_tone;
  int         starts = 0;
  int         completes = 0;

  always @(posedge clk) begin
    if (rst_n && accepted) begin
      if (sym_start !== accepted_first) begin
        errors++;
        $display("sym_start %b, expected %b at %t", sym_start, accepted_first, $time);
      end
      if (accepted_first && {sym_carrier, sym_subframe, sym_symbol} !== accepted_tag) begin
        errors++;
        $display("sym_start tag %h, expected %h", {sym_carrier, sym_subframe, sym_symbol}, accepted_tag);
      end
      if (sym_complete !== (model_open && model_tone == 1199)) begin
        errors++;
        $display("sym_complete %b at tone %0d at %t", sym_complete, model_tone, $time);
      end
    end else if (rst_n && (sym_start !== 1'b0 || sym_complete !== 1'b0)) begin
      errors++;
      $display("symbol event without a tone at %t", $time);
    end
    starts    <= starts + int'(rst_n && sym_start === 1'b1);
    completes <= completes + int'(rst_n && sym_complete === 1'b1);

    accepted       <= fft_valid && fft_ready && rst_n;
    accepted_first <= fft_first;
    accepted_tag   <= {fft_carrier, fft_subframe, fft_symbol};
    if (!rst_n) begin
      model_open <= 1'b0;
    end else if (fft_valid && fft_ready) begin
      if (fft_first) begin
        model_open <= 1'b1;
        model_tone <= 0;
      end else begin
        model_open <= model_open && model_tone < 1199;
        model_tone <= model_tone + 1;
      end
    end
  end

  // outputs known and quiet where they must be; fft_ready falls one cycle into a reset
  logic in_reset = 1'b0;
  logic quiet = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({fft_ready, sym_start, sym_complete, ps_wr_en})) begin
        errors++;
        $display("unknown control output at %t", $time);
      end
      if ((init_mode || quiet) && ps_wr_en != '0) begin
        errors++;
        $display("pilot store write during initialisation at %t", $time);
      end
      if (ps_wr_en != '0 && rd_en != '0) begin
        errors++;
        $display("read and write overlap at %t", $time);
      end
    end else if (fft_ready !== 1'b0 && in_reset) begin
      errors++;
      $display("fft_ready high in reset at %t", $time);
    end
    in_reset <= !rst_n;
    written_words <= written_words + $countones(ps_wr_en);
  end

  // drivers
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      fft_valid = 1'b0;
    end
  endtask

  task automatic send_tone(input logic [127:0] data, input logic first, input logic carrier,
                           input int subframe, input int symbol, input bit allow, input bit gaps);
    if (gaps)
      while ($urandom_range(3) == 0)
        idle(1);
    @(negedge clk);
    fft_valid    = 1'b1;
    fft_data     = data;
    fft_first    = first;
    fft_carrier  = first ? carrier : 1'($urandom);
    fft_subframe = first ? 4'(subframe) : 4'($urandom);
    fft_symbol   = first ? 4'(symbol) : 4'($urandom);
    fft_allow    = allow;
    @(posedge clk);
    while (!fft_ready)
      @(posedge clk);
  endtask

  // One carrier symbol. The configuration of the other carrier, and of this one
  // after the third tone, is scrambled to show that sym_start sampled it.
  task automatic send_symbol(input int carrier, input int subframe, input int symbol, input int tones,
                             input bit allow, input bit gaps, input int pci0, input int pci1,
                             input bit enable0, input bit enable1);
    int          pci [2];
    bit          enable [2];
    logic [419:0] bits [2];
    int          slot;
    int          l;
    int          vshift;
    int          port_offset [2];
    logic [127:0] data;

    pci[0]    = pci0;
    pci[1]    = pci1;
    enable[0] = enable0;
    enable[1] = enable1;
    slot      = 2 * subframe + int'(symbol >= 7);
    l         = symbol % 7;

    for (int j = 0; j < 2; j++) begin
      cfg_pci[carrier][j]     = 9'(pci[j]);
      cfg_enable[carrier][j]  = enable[j];
      cfg_pci[1 - carrier][j] = 9'($urandom_range(503));
      cfg_enable[1 - carrier][j] = 1'($urandom);
      bits[j] = gold_bits(pci[j], slot, l);
    end

    for (int k = 0; k < tones; k++) begin
      data = random_tone();
      send_tone(data, k == 0, 1'(carrier), subframe, symbol, allow, gaps);
      if (k == 2) begin
        for (int j = 0; j < 2; j++) begin
          cfg_pci[carrier][j]    = 9'($urandom_range(503));
          cfg_enable[carrier][j] = 1'($urandom);
        end
      end
      if (k < 1200 && allow && is_crs(symbol)) begin
        for (int j = 0; j < 2; j++) begin
          vshift = pci[j] % 6;
          port_offset[0] = ((l == 0 ? 0 : 3) + vshift) % 6;
          port_offset[1] = ((l == 0 ? 3 : 0) + vshift) % 6;
          for (int p = 0; p < 2; p++) begin
            if (enable[j] && k % 6 == port_offset[p]) begin
              for (int q = 0; q < 2; q++) begin
                expected[8 * carrier + 4 * j + 2 * p + q][k / 6] = {
                  reference_estimate(data[64 * q + 32 +: 32], bits[j][2 * (k / 6 + 10)], bits[j][2 * (k / 6 + 10) + 1]),
                  reference_estimate(data[64 * q +: 32], bits[j][2 * (k / 6 + 10)], bits[j][2 * (k / 6 + 10) + 1])
                };
              end
            end
          end
        end
      end
    end
  endtask

  task automatic prefill();
    @(negedge clk);
    init_mode = 1'b1;
    for (int s = 0; s < 16; s++) begin
      for (int a = 0; a < 256; a++) begin
        expected[s][a] = {$urandom, $urandom};
        init_wr_en   = 16'(1 << s);
        init_wr_addr = 8'(a);
        init_wr_data = '0;
        init_wr_data[(s / 4) % 2][64 * (s % 2) +: 64] = expected[s][a];
        @(negedge clk);
      end
    end
    init_wr_en = '0;
    init_mode  = 1'b0;
  endtask

  // Reads every word of all sixteen SRAMs; rd_data holds a word two cycles after its request.
  task automatic check_store(input string label);
    int errors_at_start;

    errors_at_start = errors;
    for (int i = 0; i < 258; i++) begin
      @(negedge clk);
      if (i >= 2) begin
        for (int s = 0; s < 16; s++) begin
          checked_words++;
          if (rd_data[s] !== expected[s][i - 2]) begin
            errors++;
            if (errors - errors_at_start <= 8)
              $display("%s: SRAM %0d word %0d is %h, expected %h", label, s, i - 2, rd_data[s], expected[s][i - 2]);
          end
        end
      end
      rd_en   = i < 256 ? '1 : '0;
      rd_addr = 8'(i);
    end
    rd_en = '0;
    $display("%s: %0d mismatches", label, errors - errors_at_start);
  endtask

  // Gold generator against the definition, four cycles after its seed
  task automatic check_gold(input int pci, input int slot, input int symbol);
    logic [419:0] bits;
    int errors_at_start;

    errors_at_start = errors;
    bits = gold_bits(pci, slot, symbol);
    @(negedge clk);
    gold_seed   = 1'b1;
    gold_cell   = 9'(pci);
    gold_slot   = 5'(slot);
    gold_symbol = 3'(symbol);
    @(negedge clk);
    gold_seed   = 1'b0;
    gold_cell   = 9'($urandom);
    gold_slot   = 5'($urandom);
    gold_symbol = 3'($urandom);
    repeat (3)
      @(negedge clk);
    for (int m = 0; m < 200; m++) begin
      gold_advance = 1'b0;
      while ($urandom_range(2) == 0)
        @(negedge clk);
      if ({gold_odd, gold_even} !== {bits[2 * m + 21], bits[2 * m + 20]}) begin
        errors++;
        if (errors - errors_at_start <= 4)
          $display("Gold PCI %0d slot %0d l %0d pilot %0d: %b%b, expected %b%b", pci, slot, symbol, m,
                   gold_odd, gold_even, bits[2 * m + 21], bits[2 * m + 20]);
      end
      gold_advance = 1'b1;
      @(negedge clk);
    end
    gold_advance = 1'b0;
  endtask

  task automatic reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // watchdog
  initial begin
    #(200us);
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  int expected_starts = 0;
  int expected_completes = 0;

  initial begin
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;

    // Gold generator alone
    check_gold(0, 0, 0);
    check_gold(1, 7, 4);
    check_gold(503, 19, 6);
    check_gold(257, 12, 3);
    check_gold(511, 31, 7);

    // Tones errors_at_start the first fft_first after reset find no symbol.
    extract_force = 1'b1;
    quiet = 1'b1;
    for (int k = 0; k < 20; k++)
      send_tone(random_tone(), 1'b0, 1'b0, 0, 0, 1'b1, 1'b0);
    idle(10);
    extract_force = 1'b0;
    quiet = 1'b0;
    prefill();

    // l = 0: equal vshift on carrier 0, different vshift and a disabled neighbor on carrier 1
    send_symbol(0, 0, 0, 1200, 1, 0, 1, 7, 1, 1);
    send_symbol(1, 0, 0, 1200, 1, 1, 100, 33, 1, 0);
    idle(12);
    check_store("subframe 0 symbol 0");
    expected_starts += 2;
    expected_completes += 2;

    // no pilots in a non-CRS symbol
    send_symbol(0, 0, 1, 1200, 1, 0, 5, 9, 1, 1);
    send_symbol(1, 0, 1, 1200, 1, 0, 5, 9, 1, 1);
    idle(12);
    check_store("subframe 0 symbol 1");
    expected_starts += 2;
    expected_completes += 2;

    // l = 4
    send_symbol(0, 0, 4, 1200, 1, 1, 503, 2, 1, 1);
    send_symbol(1, 0, 4, 1200, 1, 0, 0, 6, 1, 1);
    idle(12);
    check_store("subframe 0 symbol 4");
    expected_starts += 2;
    expected_completes += 2;

    // second slot, and a symbol cut short by the next fft_first
    send_symbol(0, 3, 7, 500, 1, 0, 311, 312, 1, 1);
    send_symbol(1, 3, 7, 1200, 1, 0, 42, 17, 0, 1);
    idle(12);
    check_store("subframe 3 symbol 7");
    expected_starts += 2;
    expected_completes += 1;

    // symbol left to extract_en, then extra tones past the 1200th
    send_symbol(0, 9, 11, 1200, 0, 0, 64, 65, 1, 1);
    send_symbol(1, 9, 11, 1203, 1, 1, 201, 488, 1, 1);
    idle(12);
    check_store("subframe 9 symbol 11");
    expected_starts += 2;
    expected_completes += 2;

    // symbols a tone or two long while seeds are in flight
    send_symbol(0, 6, 4, 1, 1, 0, 11, 12, 1, 1);
    send_symbol(0, 6, 4, 2, 1, 0, 13, 14, 1, 1);
    send_symbol(1, 6, 0, 3, 1, 0, 15, 16, 1, 1);
    send_symbol(0, 6, 7, 1200, 1, 0, 300, 301, 1, 1);
    idle(12);
    check_store("short symbols");
    expected_starts += 4;
    expected_completes += 1;

    // core reset in mid-symbol; the rest of the symbol is ignored
    fork
      send_symbol(0, 7, 0, 1200, 1, 0, 77, 78, 1, 1);
      begin
        repeat (400)
          @(negedge clk);
        reset_pulse(3);
        extract_force = 1'b1;
        quiet = 1'b1;
      end
    join
    expected_starts += 1;
    idle(12);
    extract_force = 1'b0;
    quiet = 1'b0;
    prefill();

    // fft_first held through reset opens its symbol in the first ready cycle
    fork
      reset_pulse(3);
      begin
        @(negedge clk);
        send_symbol(1, 2, 11, 1200, 1, 0, 99, 103, 1, 1);
      end
    join
    idle(12);
    check_store("first tone after reset");
    expected_starts += 1;
    expected_completes += 1;

    if (starts != expected_starts || completes != expected_completes) begin
      errors++;
      $display("%0d sym_start and %0d sym_complete pulses, expected %0d and %0d",
               starts, completes, expected_starts, expected_completes);
    end
    $display("%0d words written, %0d words compared", written_words, checked_words);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
