// Unit bench of axi_regs behind its reset synchronizer.
module axi_regs_tb;

  localparam int LANES = 8;
  localparam int MajorRelease = 3;
  localparam int LayoutRevision = 0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic axi_rst_n = 1'b0;
  logic rst_n;

  // clk runs at twice the AXI rate, rising together with axi_clk
  always #1 clk = ~clk;

  initial begin
    #1;
    forever begin
      axi_clk = ~axi_clk;
      #2;
    end
  end

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic [1:0][1:0][8:0] cfg_pci;
  logic [1:0][1:0][2:0] cfg_vshift;
  logic [1:0][1:0]      cfg_enable;
  logic [1:0][10:0]     cfg_dc;
  logic [1:0][1:0][7:0] cfg_window;
  logic [1:0][3:0][7:0] cfg_invn;
  logic [1:0][7:0]      cfg_erase;
  logic [2:0]           cfg_avg_shift;
  logic                 cfg_bypass;
  logic                 clear_req;
  logic                 clear_ack = 1'b0;
  logic [31:0]          stat_estimated = '0;
  logic [31:0]          stat_skipped = '0;
  logic [31:0]          stat_errors = '0;
  logic [31:0]          stat_est_cycles = '0;
  logic [31:0]          stat_erased = '0;

  reset_sync u_rst_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (rst_n)
  );

  axi_regs #(.LANES(LANES)) dut (
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .cfg_pci          (cfg_pci),
    .cfg_vshift       (cfg_vshift),
    .cfg_enable       (cfg_enable),
    .cfg_dc           (cfg_dc),
    .cfg_window       (cfg_window),
    .cfg_invn         (cfg_invn),
    .cfg_erase        (cfg_erase),
    .cfg_avg_shift    (cfg_avg_shift),
    .cfg_bypass       (cfg_bypass),
    .clear_req (clear_req),
    .clear_ack (clear_ack),
    .stat_estimated   (stat_estimated),
    .stat_skipped     (stat_skipped),
    .stat_errors      (stat_errors),
    .stat_est_cycles  (stat_est_cycles),
    .stat_erased      (stat_erased)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge axi_clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  // reference register file
  logic        model_clear_pending = 1'b0;
  logic [31:0] expected [logic [11:0]];
  logic [31:0] writable [logic [11:0]];
  logic [11:0] register_list [$];

  function automatic logic [31:0] default_of(input logic [11:0] addr);
    case (addr)
      12'h010: return 32'h2;
      12'h108, 12'h148: return 32'd636;
      12'h10C, 12'h14C: return 32'hFEFE;
      12'h114, 12'h154: return 32'h40;
      default: return 32'h0;
    endcase
  endfunction

  task automatic reset_model();
    foreach (writable[addr])
      expected[addr] = default_of(addr);
  endtask

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] read_model(input logic [11:0] addr);
    if (addr == 12'h000)
      return 32'h4443494D;
    if (addr == 12'h004)
      return 32'(MajorRelease << 12 | LayoutRevision << 8 | LANES);
    if (addr == 12'h014)
      return 32'(model_clear_pending);
    if (addr == 12'h020)
      return stat_estimated;
    if (addr == 12'h024)
      return stat_skipped;
    if (addr == 12'h028)
      return stat_errors;
    if (addr == 12'h02C)
      return stat_est_cycles;
    if (addr == 12'h030)
      return stat_erased;
    if (writable.exists(addr))
      return expected[addr];
    return 32'h0;
  endfunction

  task automatic write_model(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    if (addr == 12'h014 && strobe[0] && data[0])
      model_clear_pending = 1'b1;
    if (!writable.exists(addr))
      return;
    mask = byte_mask(strobe) & writable[addr];
    expected[addr] = (expected[addr] & ~mask) | (data & mask);
  endtask

  // configuration outputs against the model
  task automatic check_outputs();
    for (int c = 0; c < 2; c++) begin
      logic [11:0] base;
      base = 12'h100 + 12'(c) * 12'h040;
      for (int j = 0; j < 2; j++) begin
        if (cfg_pci[c][j] !== expected[base + 12'(4 * j)][8:0])
          fail($sformatf("cfg_pci[%0d][%0d] = %h", c, j, cfg_pci[c][j]));
        if (cfg_vshift[c][j] !== 3'(expected[base + 12'(4 * j)][8:0] % 9'd6))
          fail($sformatf("cfg_vshift[%0d][%0d] = %0d", c, j, cfg_vshift[c][j]));
        if (cfg_enable[c][j] !== expected[base + 12'(4 * j)][16])
          fail($sformatf("cfg_enable[%0d][%0d] = %b", c, j, cfg_enable[c][j]));
      end
      if (cfg_dc[c] !== expected[base + 12'h008][10:0])
        fail($sformatf("cfg_dc[%0d] = %0d", c, cfg_dc[c]));
      if (cfg_window[c] !== expected[base + 12'h00C][15:0])
        fail($sformatf("cfg_window[%0d] = %h", c, cfg_window[c]));
      if (cfg_invn[c] !== expected[base + 12'h010])
        fail($sformatf("cfg_invn[%0d] = %h", c, cfg_invn[c]));
      if (cfg_erase[c] !== expected[base + 12'h014][7:0])
        fail($sformatf("cfg_erase[%0d] = %h", c, cfg_erase[c]));
    end
    if (cfg_avg_shift !== expected[12'h010][2:0])
      fail($sformatf("cfg_avg_shift = %0d", cfg_avg_shift));
    if (cfg_bypass !== expected[12'h010][3])
      fail($sformatf("cfg_bypass = %b", cfg_bypass));
  endtask

  // map clear as the core answers it
  logic core_move = 1'b0;
  logic core_hold = 1'b0;
  logic core_reset = 1'b0;

  always @(negedge clk) begin
    if (core_reset) begin
      clear_ack <= 1'b0;
    end else if (!clear_req) begin
      if (!core_hold)
        clear_ack <= 1'b0;
    end else if (core_move && !clear_ack) begin
      clear_ack <= 1'b1;
      core_move <= 1'b0;
    end
  end

  // response readies: held high, random, toggling or held low
  int bready_mode = 0;
  int rready_mode = 0;

  function automatic logic ready_of(input int mode, input logic previous);
    case (mode)
      0:       return 1'b1;
      1:       return 1'($urandom_range(1));
      2:       return ~previous;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge axi_clk) begin
    s_axi_bready <= ready_of(bready_mode, s_axi_bready);
    s_axi_rready <= ready_of(rready_mode, s_axi_rready);
  end

  // protocol checks
  logic [31:0] held_rdata;
  logic        rvalid_before = 1'b0;
  logic        bvalid_before = 1'b0;
  logic        rvalid_waiting = 1'b0;
  logic        bvalid_waiting = 1'b0;
  int          last_write_take = -10;
  int          last_read_take = -10;
  logic        aw_done = 1'b0;
  logic        w_done = 1'b0;
  logic        reset_before = 1'b0;

  always @(posedge axi_clk) begin
    logic aw_take;
    logic w_take;
    aw_take = s_axi_awvalid & s_axi_awready;
    w_take  = s_axi_wvalid & s_axi_wready;
    // The readies are flops, so they are low from the cycle after the
    // synchronized reset is first seen.
    if (reset_before && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("ready high in reset");
    if (!rst_n) begin
      aw_done <= 1'b0;
      w_done  <= 1'b0;
    end else begin
      if (rvalid_waiting && !s_axi_rvalid)
        fail("rvalid dropped without rready");
      if (rvalid_waiting && s_axi_rdata !== held_rdata)
        fail("rdata changed while waiting");
      if (bvalid_waiting && !s_axi_bvalid)
        fail("bvalid dropped without bready");
      if (s_axi_bvalid && s_axi_bresp !== 2'b00)
        fail("bresp not OKAY");
      if (s_axi_rvalid && s_axi_rresp !== 2'b00)
        fail("rresp not OKAY");
      if ((aw_take || w_take) && (aw_take || aw_done) && (w_take || w_done)) begin
        last_write_take <= cycle;
        aw_done <= 1'b0;
        w_done  <= 1'b0;
      end else begin
        aw_done <= aw_done | aw_take;
        w_done  <= w_done | w_take;
      end
      if (s_axi_arvalid && s_axi_arready)
        last_read_take <= cycle;
      if (s_axi_bvalid && !bvalid_before && cycle != last_write_take + 2)
        fail($sformatf("bvalid rose %0d cycles after the write was taken", cycle - last_write_take));
      if (s_axi_rvalid && !rvalid_before && cycle != last_read_take + 2)
        fail($sformatf("rvalid rose %0d cycles after the read was taken", cycle - last_read_take));
    end
    reset_before   <= ~rst_n;
    rvalid_before  <= s_axi_rvalid;
    bvalid_before  <= s_axi_bvalid;
    rvalid_waiting <= rst_n & s_axi_rvalid & ~s_axi_rready;
    bvalid_waiting <= rst_n & s_axi_bvalid & ~s_axi_bready;
    held_rdata     <= s_axi_rdata;
  end

  // master
  // The master drives and samples on the falling edge, so both simulators
  // see its changes only at the next rising edge.
  task automatic address_write(input logic [11:0] addr, input int delay);
    repeat (delay) @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    while (!s_axi_awready)
      @(negedge axi_clk);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 12'($urandom);
  endtask

  task automatic data_write(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) @(negedge axi_clk);
    s_axi_wvalid = 1'b1;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    while (!s_axi_wready)
      @(negedge axi_clk);
    @(negedge axi_clk);
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = $urandom;
  endtask

  task automatic wait_response();
    while (!(s_axi_bvalid && s_axi_bready))
      @(negedge axi_clk);
    @(negedge axi_clk);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input int aw_delay = 0, input int w_delay = 0);
    fork
      address_write(addr, aw_delay);
      data_write(data, strobe, w_delay);
    join
    write_model(addr, data, strobe);
    wait_response();
    check_outputs();
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    while (!s_axi_arready)
      @(negedge axi_clk);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'($urandom);
    while (!(s_axi_rvalid && s_axi_rready))
      @(negedge axi_clk);
    data = s_axi_rdata;
    @(negedge axi_clk);
  endtask

  task automatic check_read(input logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] want;
    want = read_model(addr);
    axi_read(addr, data);
    if (data !== want)
      fail($sformatf("read %h gave %h, expected %h", addr, data, want));
  endtask

  task automatic check_all();
    foreach (register_list[i])
      check_read(register_list[i]);
  endtask

  task automatic axi_reset(input int cycles);
    axi_rst_n = 1'b0;
    repeat (cycles) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    reset_model();
    model_clear_pending = 1'b0;
  endtask

  // watchdog
  initial begin
    repeat (40000) @(posedge axi_clk);
    $display("ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

  logic [31:0] data;

  initial begin
    writable[12'h010] = 32'hF;
    for (int c = 0; c < 2; c++) begin
      logic [11:0] base;
      base = 12'h100 + 12'(c) * 12'h040;
      writable[base + 12'h000] = 32'h0001_01FF;
      writable[base + 12'h004] = 32'h0001_01FF;
      writable[base + 12'h008] = 32'h0000_07FF;
      writable[base + 12'h00C] = 32'h0000_FFFF;
      writable[base + 12'h010] = 32'hFFFF_FFFF;
      writable[base + 12'h014] = 32'h0000_00FF;
    end
    reset_model();
    foreach (writable[addr])
      register_list.push_back(addr);
    register_list.push_back(12'h000);
    register_list.push_back(12'h004);
    register_list.push_back(12'h014);
    register_list.push_back(12'h020);
    register_list.push_back(12'h024);
    register_list.push_back(12'h028);
    register_list.push_back(12'h02C);
    register_list.push_back(12'h030);
    register_list.push_back(12'h008);
    register_list.push_back(12'h118);
    register_list.push_back(12'h13C);
    register_list.push_back(12'h158);
    register_list.push_back(12'h101);
    register_list.push_back(12'hFFC);

    // reset and defaults
    repeat (5) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (4) @(negedge axi_clk);
    check_outputs();
    check_all();

    // status counters sampled directly
    stat_estimated  = 32'h1234_5678;
    stat_skipped    = 32'h0000_0003;
    stat_errors     = 32'hFFFF_FFFE;
    stat_est_cycles = 32'd25612;
    stat_erased     = 32'h8000_0001;
    check_read(12'h020);
    check_read(12'h024);
    check_read(12'h028);
    check_read(12'h02C);
    check_read(12'h030);

    // full writes, all orders, readies held high
    foreach (writable[addr]) begin
      axi_write(addr, $urandom, 4'hF, 0, 0);
      axi_write(addr, $urandom, 4'hF, 3, 0);
      axi_write(addr, $urandom, 4'hF, 0, 3);
    end
    check_all();

    // unknown and read-only addresses ignore writes
    axi_write(12'h000, 32'hFFFF_FFFF);
    axi_write(12'h004, 32'hFFFF_FFFF);
    axi_write(12'h020, 32'hFFFF_FFFF);
    axi_write(12'h030, 32'hFFFF_FFFF);
    axi_write(12'h118, 32'hFFFF_FFFF);
    axi_write(12'h111, 32'hFFFF_FFFF);
    check_all();

    // byte strobes
    foreach (writable[addr])
      for (int s = 0; s < 16; s++)
        axi_write(addr, $urandom, 4'(s), $urandom_range(2), $urandom_range(2));
    check_all();

    // responses with readies toggling and random
    for (int mode = 1; mode < 3; mode++) begin
      bready_mode = mode;
      rready_mode = mode;
      repeat (60) begin
        logic [11:0] addr;
        addr = register_list[$urandom_range(register_list.size() - 1)];
        if ($urandom_range(1) == 1)
          axi_write(addr, $urandom, 4'($urandom), $urandom_range(3), $urandom_range(3));
        else
          check_read(addr);
      end
    end
    bready_mode = 0;
    rready_mode = 0;
    check_all();

    // a read and a write of one register in one cycle return the old value
    begin
      logic [31:0] old_value;
      old_value = read_model(12'h150);
      fork
        address_write(12'h150, 0);
        data_write(32'hA5A5_5A5A, 4'hF, 0);
        axi_read(12'h150, data);
      join
      write_model(12'h150, 32'hA5A5_5A5A, 4'hF);
      if (data !== old_value)
        fail($sformatf("read beside a write gave %h, expected the old %h", data, old_value));
      check_read(12'h150);
    end

    // map clear: set, acknowledged, set again while acknowledged
    if (clear_req) begin
      core_move = 1'b1;
      wait (clear_ack);
      model_clear_pending = 1'b0;
      repeat (4) @(negedge axi_clk);
    end
    axi_write(12'h014, 32'h0, 4'hF);
    axi_write(12'h014, 32'h1, 4'hE);
    check_read(12'h014);
    if (clear_req)
      fail("map clear requested without a write of 1");
    axi_write(12'h014, 32'h1, 4'h1);
    check_read(12'h014);
    if (!clear_req)
      fail("map clear not requested");
    axi_write(12'h014, 32'h1, 4'h1);
    check_read(12'h014);
    core_move = 1'b1;
    wait (clear_ack);
    model_clear_pending = 1'b0;
    repeat (4) @(negedge axi_clk);
    if (clear_req || clear_ack)
      fail("map clear handshake did not return to idle");
    check_read(12'h014);

    // a request written while the acknowledge is still high waits for it
    axi_write(12'h014, 32'h1, 4'h1);
    core_hold = 1'b1;
    core_move = 1'b1;
    wait (clear_ack);
    model_clear_pending = 1'b0;
    repeat (3) @(negedge axi_clk);
    check_read(12'h014);
    axi_write(12'h014, 32'h1, 4'h1);
    check_read(12'h014);
    if (clear_req)
      fail("map clear raised again before the acknowledge fell");
    core_hold = 1'b0;
    repeat (4) @(negedge axi_clk);
    if (!clear_req || clear_ack)
      fail("second map clear not raised after the acknowledge fell");
    check_read(12'h014);

    // a core reset in the middle keeps the request
    core_reset = 1'b1;
    repeat (3) @(negedge axi_clk);
    core_reset = 1'b0;
    repeat (2) @(negedge axi_clk);
    if (!clear_req)
      fail("map clear lost by a core reset");
    check_read(12'h014);

    // AXI reset in the middle of a write drops it, the request and the configuration
    foreach (writable[addr])
      axi_write(addr, $urandom);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = 12'h108;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    repeat (2) @(negedge axi_clk);
    axi_reset(3);
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'd700;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = 12'h148;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = 12'h10C;
    begin
      int ready_cycles;
      ready_cycles = 0;
      while (!s_axi_awready) begin
        @(negedge axi_clk);
        ready_cycles++;
        if (s_axi_awready !== s_axi_wready || s_axi_awready !== s_axi_arready)
          fail("readies did not rise together after reset");
        if (clear_req)
          fail("map clear survived an AXI reset");
      end
      @(negedge axi_clk);
      if (ready_cycles < 3)
        fail($sformatf("ready rose %0d cycles after the reset pin", ready_cycles));
    end
    check_outputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    write_model(12'h148, 32'd700, 4'hF);
    begin
      logic write_answered;
      write_answered = 1'b0;
      while (!s_axi_rvalid) begin
        @(negedge axi_clk);
        write_answered |= s_axi_bvalid;
      end
      if (s_axi_rdata !== 32'h0000_FEFE)
        fail($sformatf("first read after reset gave %h", s_axi_rdata));
      if (!write_answered)
        fail("first write after reset not answered with the read");
    end
    repeat (2) @(negedge axi_clk);
    check_outputs();
    check_all();

    // AXI reset while both responses wait
    bready_mode = 3;
    rready_mode = 3;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = 12'h110;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h0102_0304;
    s_axi_wstrb   = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = 12'h110;
    while (!s_axi_awready)
      @(negedge axi_clk);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (4) @(negedge axi_clk);
    if (!s_axi_bvalid || !s_axi_rvalid)
      fail("responses not waiting before the reset");
    axi_reset(2);
    bready_mode = 0;
    rready_mode = 0;
    repeat (2) @(negedge axi_clk);
    if (s_axi_bvalid || s_axi_rvalid)
      fail("response survived an AXI reset");
    repeat (3) @(negedge axi_clk);
    check_outputs();
    check_all();

    repeat (4) @(negedge axi_clk);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
