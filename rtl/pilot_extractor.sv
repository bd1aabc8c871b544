// Pilot extractor: picks each enabled neighbor's CRS tones out of the FFT stream
// and writes their least-squares estimates to the pilot store.
// Tones are counted from fft_first as pilot index m and offset k mod 6. The hit
// decision is made one stage behind the pin registers, from the configuration
// sampled at sym_start, and the tone then waits three more stages so that the
// Gold generators, seeded at sym_start, are loaded when pilot 0 arrives.
module pilot_extractor (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  fft_valid,
  output logic                  fft_ready,
  input  logic [127:0]          fft_data,
  input  logic                  fft_first,
  input  logic                  fft_carrier,
  input  logic [3:0]            fft_subframe,
  input  logic [3:0]            fft_symbol,

  input  logic [1:0][1:0][8:0]  cfg_pci,
  input  logic [1:0][1:0][2:0]  cfg_vshift,
  input  logic [1:0][1:0]       cfg_enable,

  output logic                  sym_start,
  output logic                  sym_carrier,
  output logic [3:0]            sym_subframe,
  output logic [3:0]            sym_symbol,
  output logic                  sym_complete,
  input  logic                  extract_en,

  output logic [15:0]           ps_wr_en,
  output logic [7:0]            ps_wr_addr,
  output logic [1:0][127:0]     ps_wr_data
);

  // Halved sums and differences of one antenna, {-(yI - yQ), -(yI + yQ), yI - yQ, yI + yQ} >>> 1.
  // Every LS estimate of r = +-1 +-j is one of these four, so the neighbors share them.
  // Only yI = yQ = -32768 overflows, in -(yI + yQ), and it wraps to -32768.
  function automatic logic [63:0] halves(input logic [31:0] tone);
    logic signed [16:0] y_real;
    logic signed [16:0] y_imag;
    logic [15:0]        sum;
    logic [15:0]        difference;
    logic [15:0]        negative_sum;
    logic [15:0]        negative_difference;

    y_real              = 17'(signed'(tone[15:0]));
    y_imag              = 17'(signed'(tone[31:16]));
    sum                 = 16'((y_real + y_imag) >>> 1);
    difference          = 16'((y_real - y_imag) >>> 1);
    negative_sum        = 16'((-y_real - y_imag) >>> 1);
    negative_difference = 16'((y_imag - y_real) >>> 1);
    return {negative_difference, negative_sum, difference, sum};
  endfunction

  // pin registers
  logic         pin_valid;
  logic         pin_first;
  logic         pin_carrier;
  logic [3:0]   pin_subframe;
  logic [3:0]   pin_symbol;
  logic [127:0] pin_data;

  always_ff @(posedge clk) begin
    fft_ready <= rst_n;
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= fft_valid & fft_ready;
  end

  // The pin registers load in every cycle. A clock gate enabled by fft_valid
  // would be clocked well ahead of them and leave the input budget little of
  // the cycle; every later stage is qualified by pin_valid instead.
  always_ff @(posedge clk) begin
    pin_first    <= fft_first;
    pin_carrier  <= fft_carrier;
    pin_subframe <= fft_subframe;
    pin_symbol   <= fft_symbol;
    pin_data     <= fft_data;
  end

  // tone position in the carrier symbol
  logic       pin_crs;
  logic       pin_l4;
  logic       symbol_open;
  logic       symbol_crs;
  logic [2:0] offset_count;
  logic [7:0] pilot_count;
  logic       tone_live;
  logic       tone_crs;
  logic [2:0] tone_offset;
  logic [7:0] tone_pilot;
  logic       tone_last;
  logic       tone_keep;
  logic       count_clk;

  assign pin_l4  = pin_symbol == 4'd4 || pin_symbol == 4'd11;
  assign pin_crs = pin_l4 || pin_symbol == 4'd0 || pin_symbol == 4'd7;

  always_comb begin
    if (pin_first) begin
      tone_live   = 1'b1;
      tone_crs    = pin_crs;
      tone_offset = 3'd0;
      tone_pilot  = 8'd0;
    end else begin
      tone_live   = symbol_open;
      tone_crs    = symbol_crs;
      tone_offset = offset_count;
      tone_pilot  = pilot_count;
    end
  end

  assign tone_last = tone_offset == 3'd5 && tone_pilot == 8'd199;
  assign tone_keep = pin_valid & tone_live & tone_crs;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (pin_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  // Tones past the 1200th, and tones before the first fft_first after reset, find the symbol closed.
  always_ff @(posedge count_clk) begin
    if (!rst_n)
      symbol_open <= 1'b0;
    else
      symbol_open <= tone_live & ~tone_last;
    symbol_crs <= tone_crs;
    if (tone_offset == 3'd5) begin
      offset_count <= 3'd0;
      pilot_count  <= tone_pilot + 8'd1;
    end else begin
      offset_count <= tone_offset + 3'd1;
      pilot_count  <= tone_pilot;
    end
  end

  // symbol events
  assign sym_start    = pin_valid & pin_first;
  assign sym_carrier  = pin_carrier;
  assign sym_subframe = pin_subframe;
  assign sym_symbol   = pin_symbol;
  assign sym_complete = pin_valid & tone_live & tone_last;

  // configuration sampled at sym_start
  logic                 context_clk;
  logic                 context_carrier;
  logic [1:0]           context_enable;
  logic [1:0][2:0]      context_port0;
  logic [1:0][2:0]      context_port1;
  logic [1:0][2:0]      vshift;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (sym_start | ~rst_n),
    .test_enable (scan_en),
    .gclk        (context_clk)
  );

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      vshift[j] = cfg_vshift[pin_carrier][j];
    end
  end

  always_ff @(posedge context_clk) begin
    context_carrier <= pin_carrier;
    for (int j = 0; j < 2; j++) begin
      context_enable[j] <= cfg_enable[pin_carrier][j];
      if (vshift[j] >= 3'd3) begin
        context_port0[j] <= pin_l4 ? vshift[j] - 3'd3 : vshift[j];
        context_port1[j] <= pin_l4 ? vshift[j] : vshift[j] - 3'd3;
      end else begin
        context_port0[j] <= pin_l4 ? vshift[j] + 3'd3 : vshift[j];
        context_port1[j] <= pin_l4 ? vshift[j] : vshift[j] + 3'd3;
      end
    end
  end

  // Gold generators, one per neighbor
  logic [1:0] gold_seed;
  logic [1:0] c_even;
  logic [1:0] c_odd;
  logic [1:0] stage4_advance;

  for (genvar j = 0; j < 2; j++) begin : g_gold
    assign gold_seed[j] = sym_start & pin_crs & cfg_enable[pin_carrier][j];

    gold_sequence u_gold (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .seed    (gold_seed[j]),
      .cell_id (cfg_pci[pin_carrier][j]),
      .slot    ({pin_subframe, pin_symbol >= 4'd7}),
      .symbol  ({pin_l4, 2'b00}),
      .advance (stage4_advance[j]),
      .c_even  (c_even[j]),
      .c_odd   (c_odd[j])
    );
  end

  // stage 1: tone of a CRS symbol
  logic         stage1_keep;
  logic         stage1_clk;
  logic [2:0]   stage1_offset;
  logic [7:0]   stage1_pilot;
  logic [127:0] stage1_data;
  logic [1:0]   stage1_hit;
  logic [1:0]   stage1_port;
  logic [1:0]   stage1_advance;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_keep <= 1'b0;
    else
      stage1_keep <= tone_keep;
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (tone_keep | ~rst_n),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_offset <= tone_offset;
    stage1_pilot  <= tone_pilot;
    stage1_data   <= pin_data;
  end

  // hit decision, against the configuration of the tone's own symbol
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      stage1_hit[j]     = stage1_keep & extract_en & context_enable[j] &
                          (stage1_offset == context_port0[j] || stage1_offset == context_port1[j]);
      stage1_port[j]    = stage1_offset == context_port1[j];
      stage1_advance[j] = stage1_keep & context_enable[j] & stage1_offset == 3'd5;
    end
  end

  // stages 2 to 4: wait for the Gold generators
  logic [1:0]         stage2_hit;
  logic [1:0]         stage2_advance;
  logic               stage2_clk;
  logic [1:0]         stage2_port;
  logic               stage2_carrier;
  logic [7:0]         stage2_pilot;
  logic [127:0]       stage2_data;
  logic [1:0]         stage3_hit;
  logic [1:0]         stage3_advance;
  logic               stage3_clk;
  logic [1:0]         stage3_port;
  logic               stage3_carrier;
  logic [7:0]         stage3_pilot;
  logic [127:0]       stage3_data;
  logic [1:0]         stage4_hit;
  logic               stage4_clk;
  logic [1:0]         stage4_port;
  logic               stage4_carrier;
  logic [7:0]         stage4_pilot;
  logic [127:0]       stage4_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_hit     <= '0;
      stage2_advance <= '0;
      stage3_hit     <= '0;
      stage3_advance <= '0;
      stage4_hit     <= '0;
      stage4_advance <= '0;
    end else begin
      stage2_hit     <= stage1_hit;
      stage2_advance <= stage1_advance;
      stage3_hit     <= stage2_hit;
      stage3_advance <= stage2_advance;
      stage4_hit     <= stage3_hit;
      stage4_advance <= stage3_advance;
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (|stage1_hit | ~rst_n),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_port    <= stage1_port;
    stage2_carrier <= context_carrier;
    stage2_pilot   <= stage1_pilot;
    stage2_data    <= stage1_data;
  end

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (|stage2_hit | ~rst_n),
    .test_enable (scan_en),
    .gclk        (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_port    <= stage2_port;
    stage3_carrier <= stage2_carrier;
    stage3_pilot   <= stage2_pilot;
    stage3_data    <= stage2_data;
  end

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (|stage3_hit | ~rst_n),
    .test_enable (scan_en),
    .gclk        (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_port    <= stage3_port;
    stage4_carrier <= stage3_carrier;
    stage4_pilot   <= stage3_pilot;
    stage4_data    <= stage3_data;
  end

  // estimates and pilot store write
  logic       write_clk;
  logic [3:0][63:0] candidates;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      candidates[a] = halves(stage4_data[32 * a +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ps_wr_en <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        for (int j = 0; j < 2; j++) begin
          for (int p = 0; p < 2; p++) begin
            ps_wr_en[8 * c + 4 * j + 2 * p]     <= stage4_hit[j] & stage4_carrier == 1'(c) & stage4_port[j] == 1'(p);
            ps_wr_en[8 * c + 4 * j + 2 * p + 1] <= stage4_hit[j] & stage4_carrier == 1'(c) & stage4_port[j] == 1'(p);
          end
        end
      end
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|stage4_hit | ~rst_n),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ps_wr_addr <= stage4_pilot;
    for (int j = 0; j < 2; j++) begin
      for (int a = 0; a < 4; a++) begin
        case ({c_odd[j], c_even[j]})
          2'b00: ps_wr_data[j][32 * a +: 32] <= {candidates[a][63:48], candidates[a][15:0]};
          2'b01: ps_wr_data[j][32 * a +: 32] <= {candidates[a][47:32], candidates[a][63:48]};
          2'b10: ps_wr_data[j][32 * a +: 32] <= {candidates[a][15:0], candidates[a][31:16]};
          2'b11: ps_wr_data[j][32 * a +: 32] <= {candidates[a][31:16], candidates[a][47:32]};
        endcase
      end
    end
  end

endmodule
