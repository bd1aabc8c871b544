// Unit testbench of delay_estimator, basis_gen, cmac_lane and power_map against a reference of
// the projection and averaging arithmetic.
module delay_estimator_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 8;

  localparam int PASSES = (32 + LANES - 1) / LANES;
  localparam int EST_CYCLES = 6400 * PASSES + 18;
  localparam realtime HALF_PERIOD = 0.33895ns;
  localparam real PI = 3.14159265358979323846;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  logic                 est_start = 1'b0;
  logic [1:0][1:0]      est_enable = '0;
  logic [1:0][1:0][7:0] est_window = '0;
  logic                 est_clear = 1'b0;
  logic [2:0]           est_shift = '0;
  logic                 est_done;
  logic                 est_busy;
  logic [15:0]          ps_rd_en;
  logic [7:0]           ps_rd_addr;
  logic [15:0][63:0]    ps_rd_data;
  logic [7:0]           upd_valid;
  logic [7:0]           upd_addr;
  logic [7:0][3:0]      upd_mask;
  logic [7:0][63:0]     upd_power;
  logic [7:0]           rd_en = '0;
  logic [7:0]           rd_addr = '0;
  logic [7:0][63:0]     rd_data;
  logic [7:0]           map_valid;

  int errors = 0;

  // units under test
  delay_estimator #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .est_start  (est_start),
    .est_enable (est_enable),
    .est_window (est_window),
    .est_done   (est_done),
    .est_busy   (est_busy),
    .ps_rd_en   (ps_rd_en),
    .ps_rd_addr (ps_rd_addr),
    .ps_rd_data (ps_rd_data),
    .upd_valid  (upd_valid),
    .upd_addr   (upd_addr),
    .upd_mask   (upd_mask),
    .upd_power  (upd_power)
  );

  power_map u_power_map (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .est_start  (est_start),
    .est_clear  (est_clear),
    .est_enable (est_enable),
    .est_shift  (est_shift),
    .est_done   (est_done),
    .upd_valid  (upd_valid),
    .upd_addr   (upd_addr),
    .upd_mask   (upd_mask),
    .upd_power  (upd_power),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .map_valid  (map_valid)
  );

  // pilot store, read data two cycles after the request, unknown without one
  logic [63:0]       pilot_store [16][256];
  logic [15:0][63:0] store_output;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      store_output[s] <= ps_rd_en[s] ? pilot_store[s][ps_rd_addr] : 'x;
    end
    ps_rd_data <= store_output;
  end

  // reference arithmetic
  int cosine_table [200];

  initial begin
    for (int x = 0; x < 200; x++) begin
      cosine_table[x] = int'($floor(16384.0 * $cos(2.0 * PI * x / 200.0) + 0.5));
    end
  end

  function automatic int mod200(input int value);
    return ((value % 200) + 200) % 200;
  endfunction

  function automatic int pilot_part(input int n, input int m, input int part);
    logic [63:0] word;
    logic [15:0] half;
    word = pilot_store[n / 2][m];
    half = word[(n % 2) * 32 + part * 16 +: 16];
    return int'($signed(half));
  endfunction

  task automatic project(input int n, input int d0, output int power [200]);
    int tap_i [16];
    int tap_q [16];
    for (int t = 0; t < 16; t++) begin
      int acc_i;
      int acc_q;
      acc_i = 0;
      acc_q = 0;
      for (int m = 0; m < 200; m++) begin
        int x;
        int c;
        int s;
        int hi;
        int hq;
        x = mod200(m * (d0 + t));
        c = cosine_table[x];
        s = cosine_table[mod200(x - 50)];
        hi = pilot_part(n, m, 0);
        hq = pilot_part(n, m, 1);
        acc_i += (hi * c - hq * s) >>> 15;
        acc_q += (hi * s + hq * c) >>> 15;
      end
      tap_i[t] = acc_i >>> 8;
      tap_q[t] = acc_q >>> 8;
    end
    for (int m = 0; m < 200; m++) begin
      int b_i;
      int b_q;
      longint energy;
      b_i = 0;
      b_q = 0;
      for (int t = 0; t < 16; t++) begin
        int x;
        int c;
        int s;
        x = mod200(m * (d0 + t));
        c = cosine_table[x];
        s = cosine_table[mod200(x - 50)];
        b_i += (tap_i[t] * c + tap_q[t] * s) >>> 15;
        b_q += (tap_q[t] * c - tap_i[t] * s) >>> 15;
      end
      b_i = (b_i > 32767) ? 32767 : ((b_i < -32768) ? -32768 : b_i);
      b_q = (b_q > 32767) ? 32767 : ((b_q < -32768) ? -32768 : b_q);
      energy = (longint'(b_i) * b_i + longint'(b_q) * b_q) >> 6;
      power[m] = (energy > 65535) ? 65535 : int'(energy);
    end
  endtask

  // expected map contents
  int expected_power [8][200][4];
  bit expected_known [8][200][4];
  bit expected_valid [8];
  int fresh_words;
  int averaged_words;
  int clipped_words;

  task automatic apply_reference(input logic [3:0] enable, input logic [3:0][7:0] window,
                                 input bit clear, input int shift);
    int power [200];
    for (int n = 0; n < 32; n++) begin
      int u;
      int a;
      u = n / 4;
      a = n % 4;
      if (!enable[n / 8])
        continue;
      project(n, int'($signed(window[n / 8])), power);
      for (int m = 0; m < 200; m++) begin
        if (expected_valid[u] && !clear) begin
          expected_power[u][m][a] += (power[m] - expected_power[u][m][a]) >>> shift;
          averaged_words++;
        end else begin
          expected_power[u][m][a] = power[m];
          fresh_words++;
        end
        if (power[m] == 65535)
          clipped_words++;
        expected_known[u][m][a] = 1'b1;
      end
    end
    for (int u = 0; u < 8; u++) begin
      expected_valid[u] = enable[u / 2];
    end
  endtask

  // pilots: single paths inside and just outside the window, random, full scale and small noise
  task automatic fill_pilots(input int scenario, input logic [3:0][7:0] window);
    for (int n = 0; n < 32; n++) begin
      int d0;
      int kind;
      real phase;
      d0 = int'($signed(window[n / 8]));
      kind = (n + 3 * scenario) % 6;
      phase = 2.0 * PI * ($urandom % 1000) / 1000.0;
      for (int m = 0; m < 200; m++) begin
        real value_i;
        real value_q;
        int hi;
        int hq;
        int delay;
        case (kind)
          0: begin
            delay = d0 + (5 * n + scenario) % 16;
            value_i = (3000.0 + 900.0 * (n % 8)) * $cos(phase - 2.0 * PI * m * delay / 200.0);
            value_q = (3000.0 + 900.0 * (n % 8)) * $sin(phase - 2.0 * PI * m * delay / 200.0);
          end
          1: begin
            delay = (n % 2 == 0) ? d0 - 1 : d0 + 16;
            value_i = 20000.0 * $cos(phase - 2.0 * PI * m * delay / 200.0);
            value_q = 20000.0 * $sin(phase - 2.0 * PI * m * delay / 200.0);
          end
          2: begin
            value_i = real'($signed(16'($urandom)));
            value_q = real'($signed(16'($urandom)));
          end
          3: begin
            value_i = (n % 2 == 0) ? 32767.0 : -32768.0;
            value_q = (m % 2 == 0) ? -32768.0 : 32767.0;
          end
          4: begin
            delay = d0 + 2;
            value_i = 16000.0 * $cos(phase - 2.0 * PI * m * delay / 200.0)
                    + 16000.0 * $cos(-2.0 * PI * m * (delay + 9) / 200.0);
            value_q = 16000.0 * $sin(phase - 2.0 * PI * m * delay / 200.0)
                    + 16000.0 * $sin(-2.0 * PI * m * (delay + 9) / 200.0);
          end
          default: begin
            value_i = real'(int'($urandom % 7) - 3);
            value_q = real'(int'($urandom % 7) - 3);
          end
        endcase
        hi = int'($floor(value_i + 0.5));
        hq = int'($floor(value_q + 0.5));
        hi = (hi > 32767) ? 32767 : ((hi < -32768) ? -32768 : hi);
        hq = (hq > 32767) ? 32767 : ((hq < -32768) ? -32768 : hq);
        pilot_store[n / 2][m][(n % 2) * 32 +: 32] = {16'(hq), 16'(hi)};
      end
    end
  endtask

  // SRAMs that the enabled lanes of a pass read
  function automatic logic [3:0][7:0] windows(input int w0, input int w1, input int w2, input int w3);
    return {8'(w3), 8'(w2), 8'(w1), 8'(w0)};
  endfunction

  function automatic logic [15:0] needed_reads(input int pass, input logic [3:0] enable);
    logic [15:0] reads;
    reads = '0;
    for (int l = 0; l < LANES; l++) begin
      int n;
      n = pass * LANES + l;
      if (n < 32 && enable[n / 8])
        reads[n / 2] = 1'b1;
    end
    return reads;
  endfunction

  // cycle checks of the estimator's ports
  int  cycle = -1;
  bit  tracking = 1'b0;
  int  done_cycle;
  int  update_count [8];
  int  read_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      tracking = 1'b0;
    end else if (est_start) begin
      tracking = 1'b1;
      cycle = 0;
      read_count = 0;
      for (int u = 0; u < 8; u++) begin
        update_count[u] = 0;
      end
    end else if (tracking) begin
      int op;
      logic [15:0] reads;
      cycle++;
      op = cycle - 2;
      reads = '0;
      if (op >= 0 && op < 6400 * PASSES && op % 6400 < 3200)
        reads = needed_reads(op / 6400, est_enable);
      if (ps_rd_en !== reads) begin
        errors++;
        $display("ERROR cycle %0d: ps_rd_en %h, expected %h", cycle, ps_rd_en, reads);
      end else if (reads != '0 && ps_rd_addr !== 8'(op % 200)) begin
        errors++;
        $display("ERROR cycle %0d: ps_rd_addr %0d, expected %0d", cycle, ps_rd_addr, op % 200);
      end
      if (reads != '0)
        read_count++;
      if (est_busy !== (cycle <= EST_CYCLES)) begin
        errors++;
        $display("ERROR cycle %0d: est_busy %b", cycle, est_busy);
      end
      if (est_done !== (cycle == EST_CYCLES)) begin
        errors++;
        $display("ERROR cycle %0d: est_done %b", cycle, est_done);
      end
      if (est_done)
        done_cycle = cycle;
      for (int u = 0; u < 8; u++) begin
        if (upd_valid[u]) begin
          update_count[u]++;
          if (!est_enable[u / 4][(u / 2) % 2]) begin
            errors++;
            $display("ERROR cycle %0d: update of map %0d of a disabled neighbor", cycle, u);
          end
        end
      end
      if (cycle > EST_CYCLES)
        tracking = 1'b0;
    end
  end

  // a map read of any map in an update cycle is an error, as the power map asserts
  always @(posedge clk) begin
    if (rst_n && est_busy && rd_en != '0) begin
      errors++;
      $display("ERROR: map read during an estimation");
    end
  end

  // stimulus
  task automatic run_estimation(input logic [3:0] enable, input logic [3:0][7:0] window,
                                input bit clear, input int shift);
    @(negedge clk);
    est_enable = enable;
    est_window = window;
    est_clear = clear;
    est_shift = 3'(shift);
    est_start = 1'b1;
    @(negedge clk);
    est_start = 1'b0;
    apply_reference(enable, window, clear, shift);
    wait (est_done === 1'b1);
    @(negedge clk);
    @(negedge clk);
  endtask

  // reads every word of every map, from the cycle after est_done on
  task automatic check_maps(input string label);
    int mismatches;
    mismatches = 0;
    for (int m = 0; m < 200; m++) begin
      rd_en = 8'hFF;
      rd_addr = 8'(m);
      @(negedge clk);
      for (int u = 0; u < 8; u++) begin
        for (int a = 0; a < 4; a++) begin
          if (expected_known[u][m][a] && rd_data[u][16 * a +: 16] !== 16'(expected_power[u][m][a])) begin
            mismatches++;
            if (mismatches <= 10)
              $display("ERROR %s: map %0d word %0d antenna %0d is %0d, expected %0d", label, u, m, a,
                       rd_data[u][16 * a +: 16], expected_power[u][m][a]);
          end
        end
      end
    end
    rd_en = '0;
    for (int u = 0; u < 8; u++) begin
      if (map_valid[u] !== expected_valid[u]) begin
        mismatches++;
        $display("ERROR %s: map_valid[%0d] is %b, expected %b", label, u, map_valid[u], expected_valid[u]);
      end
    end
    errors += mismatches;
    $display("%s: maps checked, %0d mismatches, done after %0d cycles, %0d pilot reads", label, mismatches,
             done_cycle, read_count);
  endtask

  task automatic check_update_counts(input logic [3:0] enable, input string label);
    for (int u = 0; u < 8; u++) begin
      int expected;
      expected = 0;
      if (enable[u / 2]) begin
        for (int q = 0; q < PASSES; q++) begin
          if (4 * u + 3 >= q * LANES && 4 * u < (q + 1) * LANES)
            expected += 200;
        end
      end
      if (update_count[u] != expected) begin
        errors++;
        $display("ERROR %s: map %0d took %0d updates, expected %0d", label, u, update_count[u], expected);
      end
    end
  endtask

  initial begin
    #(HALF_PERIOD * 2 * (6 * EST_CYCLES + 20000));
    $display("ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    logic [3:0][7:0] window;

    void'($urandom(1));
    $display("lanes %0d, passes %0d, estimation %0d cycles", LANES, PASSES, EST_CYCLES);
    for (int s = 0; s < 16; s++) begin
      for (int m = 0; m < 256; m++) begin
        pilot_store[s][m] = '0;
      end
    end

    repeat (4) @(negedge clk);
    if (map_valid !== '0 || est_busy !== 1'b0 || est_done !== 1'b0 || ps_rd_en !== '0 || upd_valid !== '0) begin
      errors++;
      $display("ERROR: outputs not quiet in reset");
    end
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // first estimation with a clear
    window = windows(-2, 0, 5, -128);
    fill_pilots(0, window);
    run_estimation(4'b1111, window, 1'b1, 2);
    check_update_counts(4'b1111, "clear");
    check_maps("clear");

    // averaging, neighbor 1 of carrier 0 disabled
    window = windows(127, -2, -20, 60);
    fill_pilots(1, window);
    run_estimation(4'b1101, window, 1'b0, 3);
    check_update_counts(4'b1101, "average");
    check_maps("average");

    // re-enabled maps start afresh, carrier 1 neighbor 0 disabled
    window = windows(-2, 100, -1, 16);
    fill_pilots(2, window);
    run_estimation(4'b1011, window, 1'b0, 7);
    check_update_counts(4'b1011, "refresh");
    check_maps("refresh");

    // core reset in the middle of an estimation's first updates
    window = windows(-2, -2, -2, -2);
    fill_pilots(3, window);
    @(negedge clk);
    est_enable = 4'b1111;
    est_window = window;
    est_clear = 1'b0;
    est_shift = 3'd1;
    est_start = 1'b1;
    @(negedge clk);
    est_start = 1'b0;
    repeat (3300) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (map_valid !== '0 || est_busy !== 1'b0 || est_done !== 1'b0 || ps_rd_en !== '0 || upd_valid !== '0) begin
      errors++;
      $display("ERROR: outputs not quiet after a reset in mid-estimation");
    end
    for (int u = 0; u < 8; u++) begin
      expected_valid[u] = 1'b0;
      for (int m = 0; m < 200; m++) begin
        for (int a = 0; a < 4; a++) begin
          expected_known[u][m][a] = 1'b0;
        end
      end
    end

    // start in the first cycle after the reset ends
    window = windows(-50, -2, -7, 3);
    fill_pilots(4, window);
    rst_n = 1'b1;
    est_enable = 4'b0111;
    est_window = window;
    est_clear = 1'b0;
    est_shift = 3'd5;
    est_start = 1'b1;
    @(negedge clk);
    est_start = 1'b0;
    apply_reference(4'b0111, window, 1'b0, 5);
    wait (est_done === 1'b1);
    @(negedge clk);
    @(negedge clk);
    check_update_counts(4'b0111, "after reset");
    check_maps("after reset");

    $display("%0d fresh and %0d averaged entries, %0d clipped powers", fresh_words, averaged_words, clipped_words);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
