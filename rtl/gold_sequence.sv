// CRS Gold sequence generator of one cell, two bits per pilot.
// A seed pulse starts a four-cycle load: c_init is formed in three stages (the
// factor, two partial products, their sum), then x2 is advanced past Nc and the
// ten unused pilots by a constant GF(2) matrix while x1 takes its constant
// advanced state. From the fourth cycle after the seed, c_even and c_odd give
// c(2m') and c(2m'+1) of the current pilot, and each advance moves to the next.
module gold_sequence
  import datca_gold_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       seed,
  input  logic [8:0] cell_id,
  input  logic [4:0] slot,
  input  logic [2:0] symbol,
  input  logic       advance,
  output logic       c_even,
  output logic       c_odd
);

  // seed pipeline flags
  logic seed_factor;
  logic seed_product;
  logic seed_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_factor  <= 1'b0;
      seed_product <= 1'b0;
      seed_load    <= 1'b0;
    end else begin
      seed_factor  <= seed;
      seed_product <= seed_factor;
      seed_load    <= seed_product;
    end
  end

  // c_init stages; c_init is odd and below 2^28, so bit 0 is not stored
  logic        seed_clk;
  logic [7:0]  slot_count;
  logic [7:0]  factor;
  logic [8:0]  seed_id;
  logic [9:0]  odd_id;
  logic [8:0]  product_id;
  logic [13:0] product_low;
  logic [13:0] product_high;
  logic [27:1] init_value;

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed | seed_factor | seed_product | ~rst_n),
    .test_enable (scan_en),
    .gclk        (seed_clk)
  );

  assign slot_count = {3'b000, slot} + 8'd1;
  assign odd_id     = {seed_id, 1'b1};

  always_ff @(posedge seed_clk) begin
    factor       <= {slot_count[4:0], 3'b000} - slot_count + {5'b00000, symbol} + 8'd1;
    seed_id      <= cell_id;
    product_id   <= seed_id;
    product_low  <= {10'b0, factor[3:0]} * odd_id;
    product_high <= {10'b0, factor[7:4]} * odd_id;
    init_value   <= {{product_high, 4'b0000} + {4'b0000, product_low}, product_id};
  end

  // x1 and x2 state, bit i holds x(n + i)
  logic        state_clk;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x2_advanced;

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      x2_advanced[i] = ^(X2_ADVANCE[i][27:1] & init_value) ^ X2_ADVANCE[i][0];
    end
  end

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (seed_load | advance | ~rst_n),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (seed_load) begin
      x1 <= X1_ADVANCED;
      x2 <= x2_advanced;
    end else begin
      x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
      x2 <= {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};
    end
  end

  assign c_even = x1[0] ^ x2[0];
  assign c_odd  = x1[1] ^ x2[1];

endmodule
