// Power map: eight 256x64 SRAMs, map u = 4c + 2j + p, word m, antenna a in bits 16a+15:16a.
// An update reads the word, averages the new powers of its masked antennas into it and writes it
// back four cycles later. Three update channels serve the maps, map u on channel u mod 3, which is
// enough because the estimator updates at most three consecutive maps at once.
module power_map (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // unused, a clear acts through est_clear
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 est_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 est_clear,
  input  logic [1:0][1:0]      est_enable,
  input  logic [2:0]           est_shift,
  input  logic                 est_done,
  input  logic [7:0]           upd_valid,
  input  logic [7:0]           upd_addr,
  input  logic [7:0][3:0]      upd_mask,
  input  logic [7:0][63:0]     upd_power,
  input  logic [7:0]           rd_en,
  input  logic [7:0]           rd_addr,
  output logic [7:0][63:0]     rd_data,
  output logic [7:0]           map_valid
);

  localparam int CHANNELS = 3;

  function automatic logic [16:0] average_step(
    input logic [15:0] old_power,
    input logic [15:0] new_power,
    input logic [7:0]  shift_select
  );
    logic signed [16:0] difference;
    logic signed [16:0] shifted;
    logic signed [16:0] step;
    difference = $signed({1'b0, new_power}) - $signed({1'b0, old_power});
    step = '0;
    for (int s = 0; s < 8; s++) begin
      shifted = difference >>> s;
      step = step | ({17{shift_select[s]}} & shifted);
    end
    return step;
  endfunction

  logic [3:0] group_enable;

  assign group_enable = est_enable;

  // valid bits
  // A clear is applied to the updates of its own estimation and reaches map_valid only at est_done,
  // together with the enables. Weighting never reads the map in between, and the elements it still
  // has in flight at est_start keep the valid bits they were released with.
  logic [7:0] update_valid;

  assign update_valid = map_valid & {8{~est_clear}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= '0;
    end else if (est_done) begin
      for (int u = 0; u < 8; u++) begin
        map_valid[u] <= group_enable[u / 2];
      end
    end
  end

  // update channels
  logic [7:0]       map_write;
  logic [7:0][7:0]  write_addr;
  logic [7:0][63:0] write_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    localparam int COUNT = (8 - c + CHANNELS - 1) / CHANNELS;

    logic [COUNT-1:0] take;
    logic [COUNT-1:0] member_valid;
    logic             taken;

    for (genvar i = 0; i < COUNT; i++) begin : member
      assign take[i] = upd_valid[c + CHANNELS * i];
      assign member_valid[i] = update_valid[c + CHANNELS * i];
    end

    assign taken = |take;

    // request
    logic             request_clock;
    logic [COUNT-1:0] select;
    logic [7:0]       address;
    logic [3:0]       mask;
    logic [63:0]      power;
    logic [3:0]       mask_in;
    logic [63:0]      power_in;

    always_comb begin
      mask_in = '0;
      power_in = '0;
      for (int i = 0; i < COUNT; i++) begin
        if (take[i]) begin
          mask_in = mask_in | upd_mask[c + CHANNELS * i];
          power_in = power_in | upd_power[c + CHANNELS * i];
        end
      end
    end

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (taken | ~rst_n),
      .test_enable (scan_en),
      .gclk        (request_clock)
    );

    always_ff @(posedge request_clock) begin
      select <= take;
      address <= upd_addr;
      mask <= mask_in;
      power <= power_in;
    end

    // stage flags
    logic read_stage;
    logic merge_stage;
    logic sum_stage;
    logic write_stage;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_stage <= 1'b0;
        merge_stage <= 1'b0;
        sum_stage <= 1'b0;
        write_stage <= 1'b0;
      end else begin
        read_stage <= taken;
        merge_stage <= read_stage;
        sum_stage <= merge_stage;
        write_stage <= sum_stage;
      end
    end

    // SRAM output capture
    logic        capture_clock;
    logic [63:0] old_word;
    logic [63:0] read_word;

    always_comb begin
      read_word = '0;
      for (int i = 0; i < COUNT; i++) begin
        if (select[i])
          read_word = read_word | rd_data[c + CHANNELS * i];
      end
    end

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_stage | ~rst_n),
      .test_enable (scan_en),
      .gclk        (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      old_word <= read_word;
    end

    // shift select
    // est_shift holds still through an estimation, so each channel keeps a one-hot copy and the
    // twelve averagers do not load the sequencer's register.
    logic [7:0] shift_select;

    always_ff @(posedge clk) begin
      shift_select <= 8'd1 << est_shift;
    end

    // averaging steps
    // The shifted difference is registered before the add, so the subtraction, the shift and the
    // add take two cycles. old_word, power and mask hold until the next request.
    logic             merge_clock;
    logic [3:0][16:0] step;

    clock_gate u_merge_gate (
      .clk         (clk),
      .enable      (merge_stage | ~rst_n),
      .test_enable (scan_en),
      .gclk        (merge_clock)
    );

    always_ff @(posedge merge_clock) begin
      for (int a = 0; a < 4; a++) begin
        step[a] <= average_step(old_word[16 * a +: 16], power[16 * a +: 16], shift_select);
      end
    end

    // new word
    logic        sum_clock;
    logic        valid;
    logic [63:0] new_word;

    assign valid = (select & member_valid) != '0;

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_stage | ~rst_n),
      .test_enable (scan_en),
      .gclk        (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      for (int a = 0; a < 4; a++) begin
        if (!mask[a])
          new_word[16 * a +: 16] <= old_word[16 * a +: 16];
        else if (valid)
          new_word[16 * a +: 16] <= 16'({1'b0, old_word[16 * a +: 16]} + step[a]);
        else
          new_word[16 * a +: 16] <= power[16 * a +: 16];
      end
    end

    // write back
    for (genvar i = 0; i < COUNT; i++) begin : write
      assign map_write[c + CHANNELS * i] = write_stage & select[i];
      assign write_addr[c + CHANNELS * i] = address;
      assign write_data[c + CHANNELS * i] = new_word;
    end

    // The channel keeps one request at a time: a second one before the write would move its
    // address and select.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ($onehot0(take) && !(taken && (read_stage || merge_stage || sum_stage)))
          else $error("power map channel %0d: update before the previous one is written", c);
      end
    end
  end

  // map SRAMs
  for (genvar u = 0; u < 8; u++) begin : map
    logic       access;
    logic [7:0] address;

    assign access = rd_en[u] | upd_valid[u] | map_write[u];

    always_comb begin
      if (map_write[u])
        address = write_addr[u];
      else if (upd_valid[u])
        address = upd_addr;
      else
        address = rd_addr;
    end

    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (access),
      .we    (map_write[u]),
      .addr  (address),
      .wdata (write_data[u]),
      .rdata (rd_data[u])
    );
  end

  // The sequencer keeps estimation and weighting apart, so one map never sees both in a cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((rd_en & (upd_valid | map_write)) == 8'd0)
        else $error("power map: weighting read and estimator update on one map in one cycle");
    end
  end

endmodule
