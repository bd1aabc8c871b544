// Weighting: reads released buffer entries in order, one a cycle, and turns
// each into a demapper element with a weight per layer. Hit elements read
// the power map words of their neighbors, sum the antenna means into I and
// look the weight up in log form; all others get 255. A read is issued only
// while the output queue has room for every element in flight, so the
// pipeline itself never stalls.
module weighting (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [12:0]          rel_ptr,
  input  logic [12:0]          head_ptr,
  output logic                 rd_issue,
  input  logic                 rd_seg_valid,
  input  logic [12:0]          rd_seg_start,
  input  logic                 rd_seg_carrier,
  input  logic [3:0]           rd_seg_subframe,
  input  logic [3:0]           rd_seg_symbol,
  input  logic                 rd_seg_map,
  input  logic [3:0][7:0]      rd_seg_invn,
  input  logic [7:0]           rd_seg_erase,
  output logic                 rd_seg_take,
  input  logic [126:0]         rd_entry,
  input  logic                 rd_valid,

  output logic [7:0]           pm_rd_en,
  output logic [7:0]           pm_rd_addr,
  input  logic [7:0][63:0]     pm_rd_data,
  input  logic [7:0]           map_valid,
  input  logic                 cfg_bypass,

  output logic                 dm_valid,
  input  logic                 dm_ready,
  output logic [127:0]         dm_data,
  output logic                 dm_first,
  output logic                 dm_carrier,
  output logic [3:0]           dm_subframe,
  output logic [3:0]           dm_symbol,
  output logic [10:0]          dm_tone
);

  import datca_tables_pkg::*;

  typedef struct packed {
    logic       first;
    logic       carrier;
    logic [3:0] subframe;
    logic [3:0] symbol;
  } tag_t;

  typedef struct packed {
    logic [3:0][7:0] invn;
    logic [7:0]      erase;
  } scale_t;

  typedef struct packed {
    tag_t         tag;
    logic [10:0]  tone;
    logic [127:0] data;
  } element_t;

  localparam int ELEMENT_BITS = 10 + 11 + 128;

  // LOG(v) = 8 e + f in eighths of an octave, with e the leading one and f
  // the three bits below it, zero-filled beneath bit 0.
  function automatic logic [7:0] log_eighths(input logic [16:0] value);
    logic [19:0] padded;
    logic        higher;
    logic        lead;
    logic [4:0]  exponent;
    logic [2:0]  fraction;
    padded = {value, 3'b000};
    higher = 1'b0;
    exponent = '0;
    fraction = '0;
    for (int i = 16; i >= 0; i--) begin
      lead = value[i] & ~higher;
      exponent = exponent | ({5{lead}} & 5'(i));
      fraction = fraction | ({3{lead}} & padded[i +: 3]);
      higher = higher | value[i];
    end
    return {exponent, fraction};
  endfunction

  // read issue
  // in_use counts elements from their read issue until they leave dm_*.
  // Reads stop at 16, so every element in flight has a queue entry waiting.
  logic [4:0] in_use;
  logic       dm_fire;
  logic       take;
  tag_t       current_tag;
  logic       current_map;
  scale_t     current_scale;
  tag_t       issue_tag;
  logic       issue_map;
  scale_t     issue_scale;
  logic       segment_clk;

  assign rd_issue = rst_n & (head_ptr != rel_ptr) & ~in_use[4];
  assign take = rd_issue & rd_seg_valid & (head_ptr == rd_seg_start);
  assign rd_seg_take = take;
  assign dm_fire = dm_valid & dm_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else if (rd_issue & ~dm_fire) begin
      in_use <= in_use + 5'd1;
    end else if (dm_fire & ~rd_issue) begin
      in_use <= in_use - 5'd1;
    end
  end

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gclk        (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    current_tag <= {1'b0, rd_seg_carrier, rd_seg_subframe, rd_seg_symbol};
    current_map <= rd_seg_map;
    current_scale <= {rd_seg_invn, rd_seg_erase};
  end

  assign issue_tag = take ? {1'b1, rd_seg_carrier, rd_seg_subframe, rd_seg_symbol} : current_tag;
  assign issue_map = take ? rd_seg_map : current_map;
  assign issue_scale = take ? {rd_seg_invn, rd_seg_erase} : current_scale;

  // bank capture and 12:1 mux register
  // The buffer holds the entry for these two stages, and only the segment's
  // tag and scale travel alongside.
  logic   s1_valid;
  logic   s2_valid;
  tag_t   s1_tag;
  tag_t   s2_tag;
  tag_t   s3_tag;
  logic   s1_map;
  logic   s2_map;
  logic   s3_map;
  scale_t s1_scale;
  scale_t s2_scale;
  scale_t s3_scale;
  logic   s1_clk;
  logic   s2_clk;
  logic   s3_clk;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (rd_issue | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_tag <= issue_tag;
    s1_map <= issue_map;
    s1_scale <= issue_scale;
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_tag <= s1_tag;
    s2_map <= s1_map;
    s2_scale <= s1_scale;
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_tag <= s2_tag;
    s3_map <= s2_map;
    s3_scale <= s2_scale;
  end

  // map read
  // rd_entry holds data 103:0, tone 114:104, m 122:115, hit 124:123 and
  // port 126:125. Map u = 4 c + 2 j + p is read for a hit of neighbor j at
  // port p when the map is valid and the segment reads the map.
  logic [1:0] entry_hit;
  logic [1:0] entry_port;
  logic [7:0] map_read;

  assign entry_hit = rd_entry[124:123];
  assign entry_port = rd_entry[126:125];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 2; j++) begin
        for (int p = 0; p < 2; p++) begin
          map_read[4 * c + 2 * j + p] = rd_valid & s3_map & map_valid[4 * c + 2 * j + p] & entry_hit[j] & (entry_port[j] == 1'(p)) & (s3_tag.carrier == 1'(c));
        end
      end
    end
  end

  assign pm_rd_en = map_read;
  assign pm_rd_addr = rd_entry[122:115];

  logic         s4_valid;
  tag_t         s4_tag;
  scale_t       s4_scale;
  logic [114:0] s4_element;
  logic [7:0]   s4_select;
  logic         s4_clk;

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (rd_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_tag <= s3_tag;
    s4_scale <= s3_scale;
    s4_element <= rd_entry[114:0];
    s4_select <= map_read;
  end

  // The map output is captured right after a 4:1 select per neighbor, since
  // the SRAM access leaves little of the cycle. Unselected neighbors give 0.
  logic [1:0][63:0] map_word;

  always_comb begin
    map_word = '0;
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 2; j++) begin
        for (int p = 0; p < 2; p++) begin
          map_word[j] = map_word[j] | ({64{s4_select[4 * c + 2 * j + p]}} & pm_rd_data[4 * c + 2 * j + p]);
        end
      end
    end
  end

  logic             s5_valid;
  tag_t             s5_tag;
  scale_t           s5_scale;
  logic [114:0]     s5_element;
  logic [1:0][63:0] s5_power;
  logic             s5_clk;

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_tag <= s4_tag;
    s5_scale <= s4_scale;
    s5_element <= s4_element;
    s5_power <= map_word;
  end

  // antenna means
  // The neighbor sum waits for the next stage, so this one holds only a four-input sum per
  // neighbor. Unselected neighbors have a mean of 0.
  logic [1:0][17:0] antenna_sum;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      antenna_sum[j] = 18'(s5_power[j][15:0]) + 18'(s5_power[j][31:16])
                     + 18'(s5_power[j][47:32]) + 18'(s5_power[j][63:48]);
    end
  end

  logic             s6_valid;
  tag_t             s6_tag;
  scale_t           s6_scale;
  logic [114:0]     s6_element;
  logic [1:0][15:0] s6_mean;
  logic             s6_clk;

  clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_tag <= s5_tag;
    s6_scale <= s5_scale;
    s6_element <= s5_element;
    for (int j = 0; j < 2; j++) begin
      s6_mean[j] <= antenna_sum[j][17:2];
    end
  end

  // neighbor sum, LOG(I) and LOG(g)
  logic [16:0] interference;
  logic [7:0]  gain;
  logic [7:0]  log_interference;
  logic [5:0]  log_gain;
  logic        no_power;

  assign interference = 17'(s6_mean[0]) + 17'(s6_mean[1]);
  assign gain = s6_element[103:96];
  assign log_interference = log_eighths(interference);
  assign log_gain = 6'(log_eighths({9'd0, gain}));
  // The bypass is taken as the element enters stage 7. It comes from the
  // AXI domain as synchronous data and makes the element unity-weighted, as
  // an element that read no power.
  assign no_power = (gain == 8'd0) | (s6_mean == '0) | cfg_bypass;

  logic         s7_valid;
  tag_t         s7_tag;
  scale_t       s7_scale;
  logic [114:0] s7_element;
  logic [7:0]   s7_log_interference;
  logic [5:0]   s7_log_gain;
  logic         s7_no_power;
  logic         s7_clk;

  clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_tag <= s6_tag;
    s7_scale <= s6_scale;
    s7_element <= s6_element;
    s7_log_interference <= log_interference;
    s7_log_gain <= log_gain;
    s7_no_power <= no_power;
  end

  // log sum and threshold compare
  // L = LOG(g) - 48 + LOG(I) + invN. Erasure wins over the table, and an
  // element without power keeps unity weight.
  logic signed [9:0]  log_base;
  logic signed [9:0]  erase_threshold;
  logic [3:0]         erase_layer;
  logic [3:0]         unity_layer;
  logic [3:0][5:0]    table_index;
  logic signed [9:0]  shifted [4];
  logic signed [9:0]  margin [4];

  assign log_base = signed'({2'b00, s7_log_interference}) + signed'({4'b0000, s7_log_gain});
  assign erase_threshold = 10'(signed'(s7_scale.erase));

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      shifted[y] = log_base + 10'(signed'(s7_scale.invn[y])) - 10'sd16;
      margin[y] = log_base + 10'(signed'(s7_scale.invn[y])) - 10'sd48 - erase_threshold;
      erase_layer[y] = ~s7_no_power & ~margin[y][9];
      unity_layer[y] = s7_no_power | shifted[y][9];
      table_index[y] = (shifted[y][8:6] != 3'd0) ? 6'd63 : shifted[y][5:0];
    end
  end

  logic         s8_valid;
  tag_t         s8_tag;
  logic [114:0] s8_element;
  logic [3:0]   s8_erase;
  logic [3:0]   s8_unity;
  logic [3:0][5:0] s8_index;
  logic         s8_clk;

  clock_gate u_s8_gate (
    .clk         (clk),
    .enable      (s7_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_tag <= s7_tag;
    s8_element <= s7_element;
    s8_erase <= erase_layer;
    s8_unity <= unity_layer;
    s8_index <= table_index;
  end

  // table
  element_t outgoing;

  always_comb begin
    outgoing.tag = s8_tag;
    outgoing.tone = s8_element[114:104];
    for (int y = 0; y < 4; y++) begin
      outgoing.data[32 * y +: 24] = s8_element[24 * y +: 24];
      if (s8_erase[y]) begin
        outgoing.data[32 * y + 24 +: 8] = 8'd0;
      end else if (s8_unity[y]) begin
        outgoing.data[32 * y + 24 +: 8] = 8'd255;
      end else begin
        outgoing.data[32 * y + 24 +: 8] = WEIGHT_TABLE[s8_index[y]];
      end
    end
  end

  logic     s9_valid;
  element_t s9_element;
  logic     s9_clk;

  clock_gate u_s9_gate (
    .clk         (clk),
    .enable      (s8_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    s9_element <= outgoing;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
    end else begin
      s1_valid <= rd_issue;
      s2_valid <= s1_valid;
      s4_valid <= rd_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
    end
  end

  // dm_data register and the entries behind it
  element_t head;

  output_queue #(.WIDTH(ELEMENT_BITS)) u_output_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (s9_valid),
    .in_data   (s9_element),
    .out_valid (dm_valid),
    .out_ready (dm_ready),
    .out_data  (head)
  );

  assign dm_first = head.tag.first;
  assign dm_carrier = head.tag.carrier;
  assign dm_subframe = head.tag.subframe;
  assign dm_symbol = head.tag.symbol;
  assign dm_tone = head.tone;
  assign dm_data = head.data;

endmodule
