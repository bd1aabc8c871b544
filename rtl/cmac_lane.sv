// Complex multiply-accumulate lane of the delay-domain estimator.
// In the forward phase it multiplies each pilot estimate by C + jS and sums 200 pilots into one of
// 16 taps. In the back phase it multiplies the taps by the same basis, which then arrives with S
// negated, sums 16 taps per pilot and turns the sum into a power every 16 cycles. The control
// inputs come from the estimator, each timed to the stage that uses it, except use_tap, tap_read
// and accumulate_first, which arrive a cycle early and are registered here.
module cmac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] pilot,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  input  logic        use_tap,
  input  logic [3:0]  tap_read,
  input  logic        accumulate_first,
  input  logic [15:0] tap_write,
  input  logic        power_capture,
  input  logic        power_square,
  input  logic        power_sum,
  output logic [15:0] power
);

  logic lane_clock;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (lane_clock)
  );

  // operand select
  // The tap choice is decoded a cycle ahead into one flop per tap, so the operand mux is a plain
  // AND-OR and tap_read does not fan out into every mux bit.
  logic [15:0]        tap_select;
  logic               pilot_select;
  logic [15:0][31:0]  taps;
  logic [31:0]        operand_word;

  always_ff @(posedge lane_clock) begin
    for (int t = 0; t < 16; t++) begin
      tap_select[t] <= use_tap & (tap_read == 4'(t));
    end
    pilot_select <= ~use_tap;
  end

  always_comb begin
    operand_word = {32{pilot_select}} & pilot;
    for (int t = 0; t < 16; t++) begin
      operand_word = operand_word | ({32{tap_select[t]}} & taps[t]);
    end
  end

  // operand registers
  // Each coefficient is held twice, once for the products with I and once for those with Q,
  // which halves the load on every coefficient bit.
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] cosine_for_i;
  logic signed [15:0] cosine_for_q;
  logic signed [15:0] sine_for_i;
  logic signed [15:0] sine_for_q;

  always_ff @(posedge lane_clock) begin
    operand_i <= operand_word[15:0];
    operand_q <= operand_word[31:16];
    cosine_for_i <= cosine;
    cosine_for_q <= cosine;
    sine_for_i <= sine;
    sine_for_q <= sine;
  end

  // Each 16 x 16 product is split at bit 8 of the coefficient into a signed high byte and an
  // unsigned low byte, so the first stage is two 16 x 8 multipliers deep and the second adds them.
  logic signed [23:0] ic_high;
  logic signed [23:0] ic_low;
  logic signed [23:0] qs_high;
  logic signed [23:0] qs_low;
  logic signed [23:0] is_high;
  logic signed [23:0] is_low;
  logic signed [23:0] qc_high;
  logic signed [23:0] qc_low;

  always_ff @(posedge lane_clock) begin
    ic_high <= operand_i * $signed(cosine_for_i[15:8]);
    ic_low <= operand_i * $signed({1'b0, cosine_for_i[7:0]});
    qs_high <= operand_q * $signed(sine_for_q[15:8]);
    qs_low <= operand_q * $signed({1'b0, sine_for_q[7:0]});
    is_high <= operand_i * $signed(sine_for_i[15:8]);
    is_low <= operand_i * $signed({1'b0, sine_for_i[7:0]});
    qc_high <= operand_q * $signed(cosine_for_q[15:8]);
    qc_low <= operand_q * $signed({1'b0, cosine_for_q[7:0]});
  end

  // product sums, >>> 15
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic signed [16:0] term_i;
  logic signed [16:0] term_q;

  assign product_i = ((32'(ic_high) - 32'(qs_high)) <<< 8) + 32'(ic_low) - 32'(qs_low);
  assign product_q = ((32'(is_high) + 32'(qc_high)) <<< 8) + 32'(is_low) + 32'(qc_low);

  always_ff @(posedge lane_clock) begin
    term_i <= 17'(product_i >>> 15);
    term_q <= 17'(product_q >>> 15);
  end

  // accumulators
  // The restart flag is registered twice, once for each accumulator, to keep its fanout local.
  logic               restart_i;
  logic               restart_q;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;

  always_ff @(posedge lane_clock) begin
    restart_i <= accumulate_first;
    restart_q <= accumulate_first;
  end

  always_ff @(posedge lane_clock) begin
    sum_i <= (restart_i ? 24'sd0 : sum_i) + 24'(term_i);
    sum_q <= (restart_q ? 24'sd0 : sum_q) + 24'(term_q);
  end

  // tap register, one gate per tap, written with acc >>> 8
  for (genvar t = 0; t < 16; t++) begin : tap

    logic        tap_clock;
    logic [31:0] value;

    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (tap_write[t] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      value <= {sum_q[23:8], sum_i[23:8]};
    end

    assign taps[t] = value;

  end

  // saturated magnitudes
  logic        capture_clock;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;

  function automatic logic [15:0] saturated_magnitude(input logic signed [23:0] value);
    logic signed [23:0] negated;
    negated = -value;
    if (value < 0)
      return (negated > 24'sd32768) ? 16'd32768 : negated[15:0];
    return (value > 24'sd32767) ? 16'd32767 : value[15:0];
  endfunction

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (power_capture | ~rst_n),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    magnitude_i <= saturated_magnitude(sum_i);
    magnitude_q <= saturated_magnitude(sum_q);
  end

  // squares from byte products
  logic        square_clock;
  logic [15:0] high_square_i;
  logic [15:0] cross_i;
  logic [15:0] low_square_i;
  logic [15:0] high_square_q;
  logic [15:0] cross_q;
  logic [15:0] low_square_q;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (power_square | ~rst_n),
    .test_enable (scan_en),
    .gclk        (square_clock)
  );

  always_ff @(posedge square_clock) begin
    high_square_i <= magnitude_i[15:8] * magnitude_i[15:8];
    cross_i <= magnitude_i[15:8] * magnitude_i[7:0];
    low_square_i <= magnitude_i[7:0] * magnitude_i[7:0];
    high_square_q <= magnitude_q[15:8] * magnitude_q[15:8];
    cross_q <= magnitude_q[15:8] * magnitude_q[7:0];
    low_square_q <= magnitude_q[7:0] * magnitude_q[7:0];
  end

  // power, >> 6 and clipped
  logic        sum_clock;
  logic [31:0] energy;

  assign energy = (({16'd0, high_square_i} + {16'd0, high_square_q}) << 16)
                + (({16'd0, cross_i} + {16'd0, cross_q}) << 9)
                + {16'd0, low_square_i} + {16'd0, low_square_q};

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (power_sum | ~rst_n),
    .test_enable (scan_en),
    .gclk        (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    power <= (energy[31:22] != '0) ? 16'hFFFF : 16'(energy >> 6);
  end

endmodule
