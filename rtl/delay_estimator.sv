// Delay-domain estimator. LANES lanes project the 200 pilots of each combination
// n = 16c + 8j + 4p + a onto 16 delay taps and back, and send the power of every pilot to the
// power map. A symbol takes ceil(32 / LANES) passes of 6400 cycles, 3200 forward (tap outer, pilot
// inner, one pilot store read a cycle) and 3200 back (pilot outer, tap inner). The lanes run in
// step, so the counters, the basis and the stage controls are shared by all of them.
module delay_estimator #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 est_start,
  input  logic [1:0][1:0]      est_enable,
  input  logic [1:0][1:0][7:0] est_window,
  output logic                 est_done,
  output logic                 est_busy,
  output logic [15:0]          ps_rd_en,
  output logic [7:0]           ps_rd_addr,
  input  logic [15:0][63:0]    ps_rd_data,
  output logic [7:0]           upd_valid,
  output logic [7:0]           upd_addr,
  output logic [7:0][3:0]      upd_mask,
  output logic [7:0][63:0]     upd_power
);

  localparam int PASSES = (32 + LANES - 1) / LANES;
  localparam int PASS_WIDTH = $clog2(PASSES);
  localparam int GROUPS = (8 % LANES == 0) ? 1 : 2;

  // The power map finishes an update within eight cycles, so est_done comes eight cycles after
  // the last update, which itself leaves ten cycles after the last op.
  localparam int TAIL = 17;

  logic [3:0][7:0] group_window;
  logic [3:0]      group_enable;

  assign group_window = est_window;
  assign group_enable = est_enable;

  // control clock, open from est_start through est_done
  logic control_clock;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (est_start | est_busy | ~rst_n),
    .test_enable (scan_en),
    .gclk        (control_clock)
  );

  // op counters
  logic                  running;
  logic [PASS_WIDTH-1:0] pass;
  logic                  back;
  logic [3:0]            tap_index;
  logic [7:0]            pilot_index;
  logic                  pilot_last;
  logic                  tap_last;
  logic                  phase_last;
  logic                  final_op;

  assign pilot_last = pilot_index == 8'd199;
  assign tap_last = tap_index == 4'd15;
  assign phase_last = pilot_last & tap_last;
  assign final_op = running & back & phase_last & (pass == PASS_WIDTH'(PASSES - 1));

  always_ff @(posedge control_clock) begin
    if (!rst_n)
      running <= 1'b0;
    else if (est_start)
      running <= 1'b1;
    else if (final_op)
      running <= 1'b0;
  end

  always_ff @(posedge control_clock) begin
    if (est_start) begin
      pass <= '0;
      back <= 1'b0;
      tap_index <= '0;
      pilot_index <= '0;
    end else if (running && !back) begin
      pilot_index <= pilot_last ? 8'd0 : pilot_index + 8'd1;
      if (pilot_last)
        tap_index <= tap_index + 4'd1;
      if (phase_last)
        back <= 1'b1;
    end else if (running) begin
      tap_index <= tap_index + 4'd1;
      if (tap_last)
        pilot_index <= pilot_last ? 8'd0 : pilot_index + 8'd1;
      if (phase_last)
        back <= 1'b0;
      if (phase_last && pass != PASS_WIDTH'(PASSES - 1))
        pass <= pass + 1'b1;
    end
  end

  // pilot store reads, only for SRAMs that an enabled lane of the pass needs
  logic [PASSES-1:0][15:0] pass_reads;

  for (genvar q = 0; q < PASSES; q++) begin : read_table
    for (genvar s = 0; s < 16; s++) begin : sram
      if (2 * s + 1 >= q * LANES && 2 * s < (q + 1) * LANES) begin : needed
        assign pass_reads[q][s] = group_enable[s / 4];
      end else begin : idle
        assign pass_reads[q][s] = 1'b0;
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n)
      ps_rd_en <= '0;
    else if (running && !back)
      ps_rd_en <= pass_reads[pass];
    else
      ps_rd_en <= '0;
  end

  always_ff @(posedge control_clock) begin
    ps_rd_addr <= pilot_index;
  end

  // basis windows of the pass
  logic [GROUPS-1:0][7:0]  basis_window;
  logic [GROUPS-1:0][15:0] cosine;
  logic [GROUPS-1:0][15:0] sine;

  for (genvar g = 0; g < GROUPS; g++) begin : window_table
    logic [PASSES-1:0][7:0] choices;

    for (genvar q = 0; q < PASSES; q++) begin : choice
      if (q * LANES / 8 + g < 4) begin : present
        assign choices[q] = group_window[q * LANES / 8 + g];
      end else begin : absent
        assign choices[q] = '0;
      end
    end

    assign basis_window[g] = choices[pass];
  end

  basis_gen #(.GROUPS(GROUPS)) u_basis_gen (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (est_start | est_busy),
    .start      (est_start),
    .back       (back),
    .pass_first (running & ~back & (tap_index == 4'd0) & (pilot_index == 8'd0)),
    .inner_last (running & (back ? tap_last : pilot_last)),
    .phase_last (running & phase_last),
    .window     (basis_window),
    .cosine     (cosine),
    .sine       (sine)
  );

  // Stage controls. Stage i belongs to the op that the counters held i cycles earlier.
  logic [3:1]                 use_tap_stage;
  logic [3:1][PASS_WIDTH-1:0] pass_stage;
  logic [6:1][3:0]            tap_stage;
  logic [6:1]                 first_stage;
  logic [6:1]                 forward_last_stage;
  logic [9:1]                 back_last_stage;
  logic [15:0]                tap_write;

  always_ff @(posedge control_clock) begin
    use_tap_stage <= {use_tap_stage[2:1], back};
    pass_stage <= {pass_stage[2:1], pass};
    tap_stage <= {tap_stage[5:1], tap_index};
    first_stage <= {first_stage[5:1], back ? tap_index == 4'd0 : pilot_index == 8'd0};
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      forward_last_stage <= '0;
      back_last_stage <= '0;
      tap_write <= '0;
    end else begin
      forward_last_stage <= {forward_last_stage[5:1], running & ~back & pilot_last};
      back_last_stage <= {back_last_stage[8:1], running & back & tap_last};
      tap_write <= forward_last_stage[6] ? 16'd1 << tap_stage[6] : 16'd0;
    end
  end

  // lanes
  logic [LANES-1:0][15:0] lane_power;

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [PASSES-1:0][31:0] pilot_choices;
    logic [PASSES-1:0]       second_group;
    logic                    use_second;

    // Each lane sees only the SRAM halves of its own combinations, a mux of at most 8 inputs.
    for (genvar q = 0; q < PASSES; q++) begin : choice
      if (q * LANES + l < 32) begin : present
        assign pilot_choices[q] = ps_rd_data[(q * LANES + l) / 2][((q * LANES + l) % 2) * 32 +: 32];
      end else begin : absent
        assign pilot_choices[q] = '0;
      end
      assign second_group[q] = (q * LANES + l) / 8 != q * LANES / 8;
    end

    assign use_second = second_group[pass_stage[3]];

    cmac_lane u_cmac_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .enable           (est_busy),
      .pilot            (pilot_choices[pass_stage[3]]),
      .cosine           (use_second ? cosine[GROUPS-1] : cosine[0]),
      .sine             (use_second ? sine[GROUPS-1] : sine[0]),
      .use_tap          (use_tap_stage[2]),
      .tap_read         (tap_stage[2]),
      .accumulate_first (first_stage[5]),
      .tap_write        (tap_write),
      .power_capture    (back_last_stage[7]),
      .power_square     (back_last_stage[8]),
      .power_sum        (back_last_stage[9]),
      .power            (lane_power[l])
    );
  end

  // Map updates. Antenna a of map u is combination 4u + a, which one lane serves in one pass.
  logic [7:0]            update_pilot;
  logic [PASS_WIDTH-1:0] update_pass;
  logic [7:0][3:0]       update_mask;

  for (genvar u = 0; u < 8; u++) begin : map
    for (genvar a = 0; a < 4; a++) begin : antenna
      assign update_mask[u][a] = (update_pass == PASS_WIDTH'((4 * u + a) / LANES)) & group_enable[u / 2];
      assign upd_power[u][16 * a +: 16] = lane_power[(4 * u + a) % LANES];
    end
  end

  always_ff @(posedge control_clock) begin
    if (est_start) begin
      update_pilot <= '0;
      update_pass <= '0;
    end else if (back_last_stage[9]) begin
      update_pilot <= (update_pilot == 8'd199) ? 8'd0 : update_pilot + 8'd1;
      if (update_pilot == 8'd199)
        update_pass <= update_pass + 1'b1;
    end
  end

  always_ff @(posedge control_clock) begin
    upd_addr <= update_pilot;
    upd_mask <= update_mask;
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      upd_valid <= '0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        upd_valid[u] <= back_last_stage[9] & (update_mask[u] != 4'd0);
      end
    end
  end

  // tail, done and busy
  logic [4:0] tail_count;

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      tail_count <= '0;
      est_done <= 1'b0;
      est_busy <= 1'b0;
    end else begin
      if (final_op)
        tail_count <= 5'(TAIL);
      else if (tail_count != 5'd0)
        tail_count <= tail_count - 5'd1;
      est_done <= tail_count == 5'd1;
      if (est_start)
        est_busy <= 1'b1;
      else if (est_done)
        est_busy <= 1'b0;
    end
  end

endmodule
