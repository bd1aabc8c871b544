// Count of demapper elements that leave with at least one erased layer,
// that is with a weight of 0. The transfer is registered first and the
// 32-bit adder runs in the next cycle behind its own clock gate, so a read
// on axi_clk sees every transfer up to the edge of its address handshake.
module erased_counter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dm_valid,
  input  logic         dm_ready,
  input  logic [127:0] dm_data,
  output logic [31:0]  stat_erased
);

  // erased transfer
  logic [3:0] layer_erased;
  logic       erased_event;
  logic       erased_gclk;

  for (genvar y = 0; y < 4; y++) begin : g_layer
    assign layer_erased[y] = dm_data[32*y+24 +: 8] == 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      erased_event <= 1'b0;
    else
      erased_event <= dm_valid & dm_ready & (layer_erased != 4'd0);
  end

  // counter
  clock_gate u_erased_gate (
    .clk         (clk),
    .enable      (erased_event | ~rst_n),
    .test_enable (scan_en),
    .gclk        (erased_gclk)
  );

  always_ff @(posedge erased_gclk) begin
    if (!rst_n)
      stat_erased <= 32'd0;
    else
      stat_erased <= stat_erased + 32'd1;
  end

endmodule
