// Datca-CIM top: CRS interference mitigation for the DSS receiver.
// Wires the units together; no logic of its own beyond the reset synchronizers.
module datca_cim #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         fft_valid,
  output logic         fft_ready,
  input  logic [127:0] fft_data,
  input  logic         fft_first,
  input  logic         fft_carrier,
  input  logic [3:0]   fft_subframe,
  input  logic [3:0]   fft_symbol,

  input  logic         eq_valid,
  output logic         eq_ready,
  input  logic [103:0] eq_data,
  input  logic         eq_first,
  input  logic         eq_empty,
  input  logic         eq_carrier,
  input  logic [3:0]   eq_subframe,
  input  logic [3:0]   eq_symbol,
  input  logic [10:0]  eq_tone,

  output logic         dm_valid,
  input  logic         dm_ready,
  output logic [127:0] dm_data,
  output logic         dm_first,
  output logic         dm_carrier,
  output logic [3:0]   dm_subframe,
  output logic [3:0]   dm_symbol,
  output logic [10:0]  dm_tone,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_n;
  logic axi_core_rst_n;

  reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_axi_rst_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (axi_core_rst_n)
  );

  // configuration and status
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
  logic                 clear_ack;
  logic [31:0]          stat_estimated;
  logic [31:0]          stat_skipped;
  logic [31:0]          stat_errors;
  logic [31:0]          stat_est_cycles;
  logic [31:0]          stat_erased;

  axi_regs #(.LANES(LANES)) u_axi_regs (
    .axi_clk          (axi_clk),
    .rst_n            (axi_core_rst_n),
    .scan_en          (scan_en),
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

  // FFT side
  logic                  sym_start;
  logic                  sym_carrier;
  logic [3:0]            sym_subframe;
  logic [3:0]            sym_symbol;
  logic                  sym_complete;
  logic                  extract_en;
  logic [15:0]           ps_wr_en;
  logic [7:0]            ps_wr_addr;
  logic [1:0][127:0]     ps_wr_data;

  pilot_extractor u_pilot_extractor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fft_valid    (fft_valid),
    .fft_ready    (fft_ready),
    .fft_data     (fft_data),
    .fft_first    (fft_first),
    .fft_carrier  (fft_carrier),
    .fft_subframe (fft_subframe),
    .fft_symbol   (fft_symbol),
    .cfg_pci      (cfg_pci),
    .cfg_vshift   (cfg_vshift),
    .cfg_enable   (cfg_enable),
    .sym_start    (sym_start),
    .sym_carrier  (sym_carrier),
    .sym_subframe (sym_subframe),
    .sym_symbol   (sym_symbol),
    .sym_complete (sym_complete),
    .extract_en   (extract_en),
    .ps_wr_en     (ps_wr_en),
    .ps_wr_addr   (ps_wr_addr),
    .ps_wr_data   (ps_wr_data)
  );

  logic [15:0]       ps_rd_en;
  logic [7:0]        ps_rd_addr;
  logic [15:0][63:0] ps_rd_data;

  pilot_store u_pilot_store (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (ps_wr_en),
    .wr_addr (ps_wr_addr),
    .wr_data (ps_wr_data),
    .rd_en   (ps_rd_en),
    .rd_addr (ps_rd_addr),
    .rd_data (ps_rd_data)
  );

  // estimation
  logic                 est_start;
  logic [1:0][1:0]      est_enable;
  logic [1:0][1:0][7:0] est_window;
  logic                 est_clear;
  logic [2:0]           est_shift;
  logic                 est_done;
  logic                 est_busy;
  logic [7:0]           upd_valid;
  logic [7:0]           upd_addr;
  logic [7:0][3:0]      upd_mask;
  logic [7:0][63:0]     upd_power;

  delay_estimator #(.LANES(LANES)) u_delay_estimator (
    .clk        (clk),
    .rst_n      (core_rst_n),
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

  logic [7:0]       pm_rd_en;
  logic [7:0]       pm_rd_addr;
  logic [7:0][63:0] pm_rd_data;
  logic [7:0]       map_valid;

  power_map u_power_map (
    .clk        (clk),
    .rst_n      (core_rst_n),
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
    .rd_en      (pm_rd_en),
    .rd_addr    (pm_rd_addr),
    .rd_data    (pm_rd_data),
    .map_valid  (map_valid)
  );

  // equalizer side
  logic            seg_start;
  logic            seg_empty;
  logic            seg_carrier;
  logic [3:0]      seg_subframe;
  logic [3:0]      seg_symbol;
  logic [12:0]     seg_ptr;
  logic            seg_hold;
  logic            decode_map;
  logic [1:0]      decode_enable;
  logic [1:0][2:0] decode_vshift;
  logic [10:0]     decode_dc;
  logic            decode_l4;
  logic [12:0]     tail_ptr;
  logic [12:0]     head_ptr;
  logic            rd_issue;
  logic [126:0]    rd_entry;
  logic            rd_valid;

  eq_buffer u_eq_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .eq_valid      (eq_valid),
    .eq_ready      (eq_ready),
    .eq_data       (eq_data),
    .eq_first      (eq_first),
    .eq_empty      (eq_empty),
    .eq_carrier    (eq_carrier),
    .eq_subframe   (eq_subframe),
    .eq_symbol     (eq_symbol),
    .eq_tone       (eq_tone),
    .seg_start     (seg_start),
    .seg_empty     (seg_empty),
    .seg_carrier   (seg_carrier),
    .seg_subframe  (seg_subframe),
    .seg_symbol    (seg_symbol),
    .seg_ptr       (seg_ptr),
    .seg_hold      (seg_hold),
    .decode_map    (decode_map),
    .decode_enable (decode_enable),
    .decode_vshift (decode_vshift),
    .decode_dc     (decode_dc),
    .decode_l4     (decode_l4),
    .tail_ptr      (tail_ptr),
    .head_ptr      (head_ptr),
    .rd_issue      (rd_issue),
    .rd_entry      (rd_entry),
    .rd_valid      (rd_valid)
  );

  // sequencer
  logic [12:0]     rel_ptr;
  logic            rd_seg_valid;
  logic [12:0]     rd_seg_start;
  logic            rd_seg_carrier;
  logic [3:0]      rd_seg_subframe;
  logic [3:0]      rd_seg_symbol;
  logic            rd_seg_map;
  logic [3:0][7:0] rd_seg_invn;
  logic [7:0]      rd_seg_erase;
  logic            rd_seg_take;

  sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_vshift       (cfg_vshift),
    .cfg_enable       (cfg_enable),
    .cfg_dc           (cfg_dc),
    .cfg_window       (cfg_window),
    .cfg_invn         (cfg_invn),
    .cfg_erase        (cfg_erase),
    .cfg_avg_shift    (cfg_avg_shift),
    .clear_req (clear_req),
    .clear_ack (clear_ack),
    .sym_start        (sym_start),
    .sym_carrier      (sym_carrier),
    .sym_subframe     (sym_subframe),
    .sym_symbol       (sym_symbol),
    .sym_complete     (sym_complete),
    .extract_en       (extract_en),
    .est_start        (est_start),
    .est_enable       (est_enable),
    .est_window       (est_window),
    .est_clear        (est_clear),
    .est_shift        (est_shift),
    .est_done         (est_done),
    .est_busy         (est_busy),
    .seg_start        (seg_start),
    .seg_empty        (seg_empty),
    .seg_carrier      (seg_carrier),
    .seg_subframe     (seg_subframe),
    .seg_symbol       (seg_symbol),
    .seg_ptr          (seg_ptr),
    .seg_hold         (seg_hold),
    .decode_map       (decode_map),
    .decode_enable    (decode_enable),
    .decode_vshift    (decode_vshift),
    .decode_dc        (decode_dc),
    .decode_l4        (decode_l4),
    .tail_ptr         (tail_ptr),
    .head_ptr         (head_ptr),
    .rel_ptr          (rel_ptr),
    .rd_seg_valid     (rd_seg_valid),
    .rd_seg_start     (rd_seg_start),
    .rd_seg_carrier   (rd_seg_carrier),
    .rd_seg_subframe  (rd_seg_subframe),
    .rd_seg_symbol    (rd_seg_symbol),
    .rd_seg_map       (rd_seg_map),
    .rd_seg_invn      (rd_seg_invn),
    .rd_seg_erase     (rd_seg_erase),
    .rd_seg_take      (rd_seg_take),
    .stat_estimated   (stat_estimated),
    .stat_skipped     (stat_skipped),
    .stat_errors      (stat_errors),
    .stat_est_cycles  (stat_est_cycles)
  );

  // weighting and demapper port
  weighting u_weighting (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rel_ptr         (rel_ptr),
    .head_ptr        (head_ptr),
    .rd_issue        (rd_issue),
    .rd_seg_valid    (rd_seg_valid),
    .rd_seg_start    (rd_seg_start),
    .rd_seg_carrier  (rd_seg_carrier),
    .rd_seg_subframe (rd_seg_subframe),
    .rd_seg_symbol   (rd_seg_symbol),
    .rd_seg_map      (rd_seg_map),
    .rd_seg_invn     (rd_seg_invn),
    .rd_seg_erase    (rd_seg_erase),
    .rd_seg_take     (rd_seg_take),
    .rd_entry        (rd_entry),
    .rd_valid        (rd_valid),
    .pm_rd_en        (pm_rd_en),
    .pm_rd_addr      (pm_rd_addr),
    .pm_rd_data      (pm_rd_data),
    .map_valid       (map_valid),
    .cfg_bypass      (cfg_bypass),
    .dm_valid        (dm_valid),
    .dm_ready        (dm_ready),
    .dm_data         (dm_data),
    .dm_first        (dm_first),
    .dm_carrier      (dm_carrier),
    .dm_subframe     (dm_subframe),
    .dm_symbol       (dm_symbol),
    .dm_tone         (dm_tone)
  );

  // erased-element count
  erased_counter u_erased_counter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .dm_valid    (dm_valid),
    .dm_ready    (dm_ready),
    .dm_data     (dm_data),
    .stat_erased (stat_erased)
  );

endmodule
