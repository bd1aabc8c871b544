// Four-state start from X: control outputs must be known once reset has acted
module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_AXI_CYCLES = 16;
  localparam int SETTLE_AXI_CYCLES = 4;
  localparam int IDLE_AXI_CYCLES = 200;

  real period_ns = 0.6779;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic fft_ready;
  logic eq_ready;
  logic dm_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [11:0] scan_out;

  datca_cim dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .fft_valid     (1'b0),
    .fft_ready     (fft_ready),
    .fft_data      ('0),
    .fft_first     (1'b0),
    .fft_carrier   (1'b0),
    .fft_subframe  ('0),
    .fft_symbol    ('0),
    .eq_valid      (1'b0),
    .eq_ready      (eq_ready),
    .eq_data       ('0),
    .eq_first      (1'b0),
    .eq_empty      (1'b1),
    .eq_carrier    (1'b0),
    .eq_subframe   ('0),
    .eq_symbol     ('0),
    .eq_tone       ('0),
    .dm_valid      (dm_valid),
    .dm_ready      (1'b1),
    .dm_data       (),
    .dm_first      (),
    .dm_carrier    (),
    .dm_subframe   (),
    .dm_symbol     (),
    .dm_tone       (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // clocks
  // axi_clk is clk divided by two, rising with every other clk edge.
  string text;
  initial begin
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Each output is named on its own, so that a failure says which one.
  task automatic check_known(input int cycle);
    if ($isunknown(fft_ready))     $display("XCHECK FAIL cycle %0d fft_ready %b", cycle, fft_ready);
    if ($isunknown(eq_ready))      $display("XCHECK FAIL cycle %0d eq_ready %b", cycle, eq_ready);
    if ($isunknown(dm_valid))      $display("XCHECK FAIL cycle %0d dm_valid %b", cycle, dm_valid);
    if ($isunknown(s_axi_awready)) $display("XCHECK FAIL cycle %0d s_axi_awready %b", cycle, s_axi_awready);
    if ($isunknown(s_axi_wready))  $display("XCHECK FAIL cycle %0d s_axi_wready %b", cycle, s_axi_wready);
    if ($isunknown(s_axi_bvalid))  $display("XCHECK FAIL cycle %0d s_axi_bvalid %b", cycle, s_axi_bvalid);
    if ($isunknown(s_axi_arready)) $display("XCHECK FAIL cycle %0d s_axi_arready %b", cycle, s_axi_arready);
    if ($isunknown(s_axi_rvalid))  $display("XCHECK FAIL cycle %0d s_axi_rvalid %b", cycle, s_axi_rvalid);
    if ($isunknown(scan_out))      $display("XCHECK FAIL cycle %0d scan_out %b", cycle, scan_out);
  endtask

  // reset, then idle
  // Checks start once both synchronizers have passed the reset on, still
  // inside reset, and go on through the idle cycles after its release.
  int unknown_cycles = 0;
  initial begin
    for (int cycle = 0; cycle < 2 * (RESET_AXI_CYCLES + IDLE_AXI_CYCLES); cycle++) begin
      @(negedge clk);
      if (cycle == 2 * RESET_AXI_CYCLES) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
      if (cycle >= 2 * SETTLE_AXI_CYCLES) begin
        if ($isunknown({fft_ready, eq_ready, dm_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                        s_axi_arready, s_axi_rvalid, scan_out})) begin
          unknown_cycles++;
          if (unknown_cycles <= 5)
            check_known(cycle);
        end
      end
    end
    $display("FIGURE xcheck_cycles_checked %0d", 2 * (RESET_AXI_CYCLES + IDLE_AXI_CYCLES - SETTLE_AXI_CYCLES));
    $display("FIGURE xcheck_unknown_cycles %0d", unknown_cycles);
    if (unknown_cycles != 0) begin
      $error("control outputs unknown in %0d cycles", unknown_cycles);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
