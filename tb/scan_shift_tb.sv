// Scan shift through the gate-level netlist, both clocks at 5 ns
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD_NS = 2.5;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [11:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) axi_clk = ~axi_clk;

  // Functional inputs are held idle and both resets released, since in
  // shift every scanned flop takes SI whatever its data and reset do.
  datca_cim dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clk       (axi_clk),
    .axi_rst_n     (1'b1),
    .fft_valid     (1'b0),
    .fft_ready     (),
    .fft_data      ('0),
    .fft_first     (1'b0),
    .fft_carrier   (1'b0),
    .fft_subframe  ('0),
    .fft_symbol    ('0),
    .eq_valid      (1'b0),
    .eq_ready      (),
    .eq_data       ('0),
    .eq_first      (1'b0),
    .eq_empty      (1'b0),
    .eq_carrier    (1'b0),
    .eq_subframe   ('0),
    .eq_symbol     ('0),
    .eq_tone       ('0),
    .dm_valid      (),
    .dm_ready      (1'b0),
    .dm_data       (),
    .dm_first      (),
    .dm_carrier    (),
    .dm_subframe   (),
    .dm_symbol     (),
    .dm_tone       (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift
  // Each cycle drives the next pattern word after the falling edge and
  // prints what the chains show just before the rising edge.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: +pattern=FILE and +cycles=N are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles is more than %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #(HALF_PERIOD_NS * 0.8);
      $display("SCAN %0d %b", cycle, scan_out);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
