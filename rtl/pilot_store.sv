// Pilot store: sixteen 256x64 SRAMs, s = 8c + 4j + 2p + q, with a capture flop
// after each SRAM that loads only when that SRAM was read.
module pilot_store (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [15:0]           wr_en,
  input  logic [7:0]            wr_addr,
  input  logic [1:0][127:0]     wr_data,
  input  logic [15:0]           rd_en,
  input  logic [7:0]            rd_addr,
  output logic [15:0][63:0]     rd_data
);

  for (genvar s = 0; s < 16; s++) begin : g_bank
    logic [7:0]  address;
    logic [63:0] read_word;
    logic        read_pending;
    logic        capture_clk;
    logic [63:0] capture;

    assign address = wr_en[s] ? wr_addr : rd_addr;

    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (wr_en[s] | rd_en[s]),
      .we    (wr_en[s]),
      .addr  (address),
      .wdata (wr_data[(s / 4) % 2][64 * (s % 2) +: 64]),
      .rdata (read_word)
    );

    always_ff @(posedge clk) begin
      read_pending <= rd_en[s];
    end

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_pending | ~rst_n),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= read_word;
    end

    assign rd_data[s] = capture;
  end

endmodule
