// AXI4-Lite slave on axi_clk holding the block's configuration.
// Each channel's beat is captured in a holding register at the pin and the
// access is done from there in the next cycle, so one write and one read are
// in flight at a time. Status counters come from the core domain as
// synchronous data and are sampled directly.
module axi_regs #(
  parameter int LANES = 8
) (
  input  logic                 axi_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [11:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  output logic [1:0][1:0][8:0] cfg_pci,
  output logic [1:0][1:0][2:0] cfg_vshift,
  output logic [1:0][1:0]      cfg_enable,
  output logic [1:0][10:0]     cfg_dc,
  output logic [1:0][1:0][7:0] cfg_window,
  output logic [1:0][3:0][7:0] cfg_invn,
  output logic [1:0][7:0]      cfg_erase,
  output logic [2:0]           cfg_avg_shift,
  output logic                 cfg_bypass,
  output logic                 clear_req,
  input  logic                 clear_ack,
  input  logic [31:0]          stat_estimated,
  input  logic [31:0]          stat_skipped,
  input  logic [31:0]          stat_errors,
  input  logic [31:0]          stat_est_cycles,
  input  logic [31:0]          stat_erased
);

  // register addresses
  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] PARAM_ADDR      = 12'h004;
  localparam logic [11:0] CONTROL_ADDR    = 12'h010;
  localparam logic [11:0] MAP_CLEAR_ADDR  = 12'h014;
  localparam logic [11:0] ESTIMATED_ADDR  = 12'h020;
  localparam logic [11:0] SKIPPED_ADDR    = 12'h024;
  localparam logic [11:0] ERRORS_ADDR     = 12'h028;
  localparam logic [11:0] EST_CYCLES_ADDR = 12'h02C;
  localparam logic [11:0] ERASED_ADDR     = 12'h030;
  localparam logic [11:0] CARRIER_ADDR    = 12'h100;
  localparam logic [11:0] CARRIER_STRIDE  = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4443494D;
  localparam logic [3:0]  MAJOR_RELEASE = 4'd3;
  localparam logic [3:0]  LAYOUT_REVISION = 4'd0;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] data,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    return merged;
  endfunction

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // write channels
  logic        write_addr_held;
  logic        write_data_held;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        aw_take;
  logic        w_take;
  logic        write_addr_held_next;
  logic        write_data_held_next;
  logic        bvalid_next;

  assign aw_take   = s_axi_awvalid & s_axi_awready;
  assign w_take    = s_axi_wvalid & s_axi_wready;
  assign write_now = write_addr_held & write_data_held;

  assign write_addr_held_next = aw_take | (write_addr_held & ~write_now);
  assign write_data_held_next = w_take | (write_data_held & ~write_now);
  assign bvalid_next          = write_now | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_addr_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_bvalid    <= 1'b0;
      s_axi_awready   <= 1'b0;
      s_axi_wready    <= 1'b0;
    end else begin
      write_addr_held <= write_addr_held_next;
      write_data_held <= write_data_held_next;
      s_axi_bvalid    <= bvalid_next;
      s_axi_awready   <= ~write_addr_held_next & ~bvalid_next;
      s_axi_wready    <= ~write_data_held_next & ~bvalid_next;
    end
  end

  logic aw_gclk;
  logic w_gclk;

  clock_gate u_aw_gate (
    .clk         (axi_clk),
    .enable      (aw_take | ~rst_n),
    .test_enable (scan_en),
    .gclk        (aw_gclk)
  );

  always_ff @(posedge aw_gclk)
    write_addr <= s_axi_awaddr;

  clock_gate u_w_gate (
    .clk         (axi_clk),
    .enable      (w_take | ~rst_n),
    .test_enable (scan_en),
    .gclk        (w_gclk)
  );

  always_ff @(posedge w_gclk) begin
    write_data   <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  // read channels
  logic       read_held;
  logic [11:0] read_addr;
  logic       ar_take;
  logic       rvalid_next;

  assign ar_take     = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = read_held | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_held     <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      read_held     <= ar_take;
      s_axi_rvalid  <= rvalid_next;
      s_axi_arready <= ~ar_take & ~rvalid_next;
    end
  end

  logic ar_gclk;

  clock_gate u_ar_gate (
    .clk         (axi_clk),
    .enable      (ar_take | ~rst_n),
    .test_enable (scan_en),
    .gclk        (ar_gclk)
  );

  always_ff @(posedge ar_gclk)
    read_addr <= s_axi_araddr;

  // control: averaging shift and weighting bypass
  logic       control_write;
  logic       control_gclk;
  logic [2:0] control_merged;
  logic       bypass_merged;

  assign control_write  = write_now & (write_addr == CONTROL_ADDR);
  assign control_merged = write_strobe[0] ? write_data[2:0] : cfg_avg_shift;
  assign bypass_merged  = write_strobe[0] ? write_data[3] : cfg_bypass;

  clock_gate u_control_gate (
    .clk         (axi_clk),
    .enable      (control_write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (control_gclk)
  );

  always_ff @(posedge control_gclk) begin
    if (!rst_n) begin
      cfg_avg_shift <= 3'd2;
      cfg_bypass    <= 1'b0;
    end else begin
      cfg_avg_shift <= control_merged;
      cfg_bypass    <= bypass_merged;
    end
  end

  // map clear request
  // The request is a level held until the core raises its acknowledge, and a
  // new one waits until the acknowledge has fallen again. A level rather than
  // a toggle lets both sides reset to 0, so a core reset keeps a pending
  // request and an AXI reset drops it.
  logic clear_set;
  logic clear_again;
  logic clear_pending;

  assign clear_set     = write_now & (write_addr == MAP_CLEAR_ADDR) & write_strobe[0] & write_data[0];
  assign clear_pending = (clear_req & ~clear_ack) | clear_again;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      clear_req <= 1'b0;
      clear_again      <= 1'b0;
    end else if (clear_ack) begin
      clear_req <= 1'b0;
      clear_again      <= clear_again | clear_set;
    end else begin
      clear_req <= clear_req | clear_again | clear_set;
      clear_again      <= 1'b0;
    end
  end

  // per-carrier registers
  logic [1:0][5:0][31:0] carrier_view;

  for (genvar c = 0; c < 2; c++) begin : g_carrier
    localparam logic [11:0] BASE = CARRIER_ADDR + 12'(c) * CARRIER_STRIDE;

    for (genvar j = 0; j < 2; j++) begin : g_neighbor
      logic       neighbor_write;
      logic       neighbor_gclk;
      logic [8:0] pci;
      logic [8:0] pci_next;
      logic [2:0] vshift;
      logic       enable;

      assign neighbor_write = write_now & (write_addr == BASE + 12'(4 * j));

      clock_gate u_neighbor_gate (
        .clk         (axi_clk),
        .enable      (neighbor_write | ~rst_n),
        .test_enable (scan_en),
        .gclk        (neighbor_gclk)
      );

      assign pci_next = 9'(merge_bytes({23'd0, pci}, write_data, write_strobe));

      // The residue PCI mod 6 is taken here, on the write, and held beside
      // the PCI. Computed in the core it was the longest path from this
      // clock into clk at 625 ps, with the AXI tree landing late.
      always_ff @(posedge neighbor_gclk) begin
        if (!rst_n) begin
          pci    <= 9'd0;
          vshift <= 3'd0;
          enable <= 1'b0;
        end else begin
          pci    <= pci_next;
          vshift <= 3'(pci_next % 9'd6);
          enable <= write_strobe[2] ? write_data[16] : enable;
        end
      end

      assign cfg_pci[c][j]         = pci;
      assign cfg_vshift[c][j]      = vshift;
      assign cfg_enable[c][j]      = enable;
      assign carrier_view[c][j]    = {15'd0, enable, 7'd0, pci};
    end

    logic        dc_write;
    logic        window_write;
    logic        invn_write;
    logic        erase_write;
    logic        dc_gclk;
    logic        window_gclk;
    logic        invn_gclk;
    logic        erase_gclk;
    logic [10:0] dc;
    logic [15:0] window;
    logic [31:0] invn;
    logic [7:0]  erase;

    assign dc_write     = write_now & (write_addr == BASE + 12'h008);
    assign window_write = write_now & (write_addr == BASE + 12'h00C);
    assign invn_write   = write_now & (write_addr == BASE + 12'h010);
    assign erase_write  = write_now & (write_addr == BASE + 12'h014);

    clock_gate u_dc_gate (
      .clk         (axi_clk),
      .enable      (dc_write | ~rst_n),
      .test_enable (scan_en),
      .gclk        (dc_gclk)
    );

    always_ff @(posedge dc_gclk) begin
      if (!rst_n)
        dc <= 11'd636;
      else
        dc <= 11'(merge_bytes({21'd0, dc}, write_data, write_strobe));
    end

    clock_gate u_window_gate (
      .clk         (axi_clk),
      .enable      (window_write | ~rst_n),
      .test_enable (scan_en),
      .gclk        (window_gclk)
    );

    always_ff @(posedge window_gclk) begin
      if (!rst_n)
        window <= 16'hFEFE;
      else
        window <= 16'(merge_bytes({16'd0, window}, write_data, write_strobe));
    end

    clock_gate u_invn_gate (
      .clk         (axi_clk),
      .enable      (invn_write | ~rst_n),
      .test_enable (scan_en),
      .gclk        (invn_gclk)
    );

    always_ff @(posedge invn_gclk) begin
      if (!rst_n)
        invn <= 32'd0;
      else
        invn <= merge_bytes(invn, write_data, write_strobe);
    end

    clock_gate u_erase_gate (
      .clk         (axi_clk),
      .enable      (erase_write | ~rst_n),
      .test_enable (scan_en),
      .gclk        (erase_gclk)
    );

    always_ff @(posedge erase_gclk) begin
      if (!rst_n)
        erase <= 8'h40;
      else
        erase <= write_strobe[0] ? write_data[7:0] : erase;
    end

    assign cfg_dc[c]     = dc;
    assign cfg_window[c] = window;
    assign cfg_invn[c]   = invn;
    assign cfg_erase[c]  = erase;

    assign carrier_view[c][2] = {21'd0, dc};
    assign carrier_view[c][3] = {16'd0, window};
    assign carrier_view[c][4] = invn;
    assign carrier_view[c][5] = {24'd0, erase};
  end

  // read data
  logic        read_carrier;
  logic        read_in_carrier;
  logic [31:0] carrier_value;
  logic [31:0] read_value;
  logic        rdata_gclk;

  // Carrier registers sit at 0x100 and 0x140, six words each.
  assign read_carrier    = read_addr[6];
  assign read_in_carrier = (read_addr[11:7] == 5'b00010) & (read_addr[1:0] == 2'b00);

  always_comb begin
    case (read_addr[5:2])
      4'd0:    carrier_value = carrier_view[read_carrier][0];
      4'd1:    carrier_value = carrier_view[read_carrier][1];
      4'd2:    carrier_value = carrier_view[read_carrier][2];
      4'd3:    carrier_value = carrier_view[read_carrier][3];
      4'd4:    carrier_value = carrier_view[read_carrier][4];
      4'd5:    carrier_value = carrier_view[read_carrier][5];
      default: carrier_value = 32'd0;
    endcase
  end

  always_comb begin
    case (read_addr)
      ID_ADDR:         read_value = ID_VALUE;
      PARAM_ADDR:      read_value = {16'd0, MAJOR_RELEASE, LAYOUT_REVISION, 4'd0, 4'(LANES)};
      CONTROL_ADDR:    read_value = {28'd0, cfg_bypass, cfg_avg_shift};
      MAP_CLEAR_ADDR:  read_value = {31'd0, clear_pending};
      ESTIMATED_ADDR:  read_value = stat_estimated;
      SKIPPED_ADDR:    read_value = stat_skipped;
      ERRORS_ADDR:     read_value = stat_errors;
      EST_CYCLES_ADDR: read_value = stat_est_cycles;
      ERASED_ADDR:     read_value = stat_erased;
      default:         read_value = read_in_carrier ? carrier_value : 32'd0;
    endcase
  end

  clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (read_held | ~rst_n),
    .test_enable (scan_en),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk)
    s_axi_rdata <= read_value;

endmodule
