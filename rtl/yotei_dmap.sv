// Yotei-DMAP top level: 40GBASE-R demapper with client clock recovery
module yotei_dmap #(
  parameter int DECODE_WIDTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sof,
  output logic         rx_ready,

  output logic [65:0]  tx_lane0_data,
  output logic [65:0]  tx_lane1_data,
  output logic [65:0]  tx_lane2_data,
  output logic [65:0]  tx_lane3_data,
  output logic [3:0]   tx_lane_valid,

  output logic [31:0]  freq_word,
  output logic         freq_update,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Core reset, synchronous assertion and release
  logic core_rst_n;

  ydm_reset_sync u_core_rst (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // Memory BIST and its hold on the datapath
  logic        bist_active;
  logic        in_bist_sel;
  logic        in_bist_ce;
  logic        in_bist_we;
  logic [5:0]  in_bist_addr;
  logic        in_bist_data;
  logic        in_bist_cmp;
  logic [3:0]  in_bist_mismatch;
  logic        eg_bist_sel;
  logic        eg_bist_ce;
  logic        eg_bist_we;
  logic [7:0]  eg_bist_addr;
  logic        eg_bist_data;
  logic        eg_bist_cmp;
  logic [7:0]  eg_bist_mismatch;
  logic        tdr_in_enable;
  logic        tdr_in_run;
  logic        tdr_eg_enable;
  logic        tdr_eg_run;
  logic        in_bist_done;
  logic [3:0]  in_bist_fail;
  logic        eg_bist_done;
  logic [7:0]  eg_bist_fail;

  ydm_mbist u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .tdr_in_enable  (tdr_in_enable),
    .tdr_in_run     (tdr_in_run),
    .tdr_eg_enable  (tdr_eg_enable),
    .tdr_eg_run     (tdr_eg_run),
    .bist_active    (bist_active),
    .in_sel         (in_bist_sel),
    .in_ce          (in_bist_ce),
    .in_we          (in_bist_we),
    .in_addr        (in_bist_addr),
    .in_data        (in_bist_data),
    .in_cmp         (in_bist_cmp),
    .in_mismatch    (in_bist_mismatch),
    .eg_sel         (eg_bist_sel),
    .eg_ce          (eg_bist_ce),
    .eg_we          (eg_bist_we),
    .eg_addr        (eg_bist_addr),
    .eg_data        (eg_bist_data),
    .eg_cmp         (eg_bist_cmp),
    .eg_mismatch    (eg_bist_mismatch),
    .in_done        (in_bist_done),
    .in_fail        (in_bist_fail),
    .eg_done        (eg_bist_done),
    .eg_fail        (eg_bist_fail)
  );

  // Input stage
  logic         dp_rst_n;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_sof;
  logic         ingress_almost_full;

  ydm_rx_if u_rx_if (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_active (bist_active),
    .almost_full (ingress_almost_full),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_sof      (rx_sof),
    .rx_ready    (rx_ready),
    .dp_rst_n    (dp_rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_sof      (in_sof)
  );

  // Gearbox
  logic          blk_valid;
  logic [1023:0] blk_data;
  logic [2:0]    blk_hdr;
  logic          block_lock;
  logic          ev_hdr_err;
  logic          ev_lock_loss;

  ydm_gearbox u_gearbox (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .blk_valid    (blk_valid),
    .blk_data     (blk_data),
    .blk_hdr      (blk_hdr),
    .block_lock   (block_lock),
    .ev_hdr_err   (ev_hdr_err),
    .ev_lock_loss (ev_lock_loss)
  );

  // Ingress buffer
  logic          row_req;
  logic          row_valid;
  logic [1023:0] row_data;
  logic [2:0]    row_hdr;

  ydm_ingress_buf u_ingress_buf (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (blk_valid),
    .wr_data       (blk_data),
    .wr_hdr        (blk_hdr),
    .rd_req        (row_req),
    .rd_valid      (row_valid),
    .rd_data       (row_data),
    .rd_hdr        (row_hdr),
    .almost_full   (ingress_almost_full),
    .bist_sel      (in_bist_sel),
    .bist_ce       (in_bist_ce),
    .bist_we       (in_bist_we),
    .bist_addr     (in_bist_addr),
    .bist_data     (in_bist_data),
    .bist_cmp      (in_bist_cmp),
    .bist_mismatch (in_bist_mismatch)
  );

  // Transcode decoder
  logic                       dec_valid;
  logic [DECODE_WIDTH*66-1:0] dec_block;
  logic [DECODE_WIDTH-1:0]    dec_marker;
  logic                       ev_decode_err;
  logic                       ev_block;

  ydm_decoder #(
    .DECODE_WIDTH (DECODE_WIDTH)
  ) u_decoder (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .row_req       (row_req),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_hdr       (row_hdr),
    .out_valid     (dec_valid),
    .out_block     (dec_block),
    .out_marker    (dec_marker),
    .ev_decode_err (ev_decode_err),
    .ev_block      (ev_block)
  );

  // Lane distributor
  logic [3:0]    lane_wr_en;
  logic [4*66-1:0] lane_wr_data;
  logic [3:0]    lane_wr_marker;

  ydm_lane_dist #(
    .DECODE_WIDTH (DECODE_WIDTH)
  ) u_lane_dist (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .in_valid       (dec_valid),
    .in_block       (dec_block),
    .in_marker      (dec_marker),
    .lane_wr_en     (lane_wr_en),
    .lane_wr_data   (lane_wr_data),
    .lane_wr_marker (lane_wr_marker)
  );

  // Egress buffer
  logic [31:0] cfg_lane_skew;
  logic [3:0]  ev_parity_err;

  ydm_egress_buf #(
    .DECODE_WIDTH (DECODE_WIDTH)
  ) u_egress_buf (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .lane_wr_en     (lane_wr_en),
    .lane_wr_data   (lane_wr_data),
    .lane_wr_marker (lane_wr_marker),
    .cfg_lane_skew  (cfg_lane_skew),
    .tx_lane0_data  (tx_lane0_data),
    .tx_lane1_data  (tx_lane1_data),
    .tx_lane2_data  (tx_lane2_data),
    .tx_lane3_data  (tx_lane3_data),
    .tx_lane_valid  (tx_lane_valid),
    .ev_parity_err  (ev_parity_err),
    .bist_sel       (eg_bist_sel),
    .bist_ce        (eg_bist_ce),
    .bist_we        (eg_bist_we),
    .bist_addr      (eg_bist_addr),
    .bist_data      (eg_bist_data),
    .bist_cmp       (eg_bist_cmp),
    .bist_mismatch  (eg_bist_mismatch)
  );

  // Clock recovery
  logic        cfg_loop_enable;
  logic [23:0] cfg_nominal;
  logic [3:0]  cfg_filter_shift;
  logic [3:0]  cfg_gain_shift;
  logic [31:0] cfg_freq_center;
  logic [23:0] frame_error;
  logic        ev_frame;

  ydm_clock_recovery u_clock_recovery (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .hold             (bist_active),
    .block_lock       (block_lock),
    .cfg_loop_enable  (cfg_loop_enable),
    .cfg_nominal      (cfg_nominal),
    .cfg_filter_shift (cfg_filter_shift),
    .cfg_gain_shift   (cfg_gain_shift),
    .cfg_freq_center  (cfg_freq_center),
    .frame_start      (in_valid & in_sof),
    .lane_valid       (tx_lane_valid),
    .frame_error      (frame_error),
    .ev_frame         (ev_frame),
    .freq_word        (freq_word),
    .freq_update      (freq_update)
  );

  // Register file
  ydm_apb_regs u_apb_regs (
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .cfg_lane_skew    (cfg_lane_skew),
    .cfg_loop_enable  (cfg_loop_enable),
    .cfg_nominal      (cfg_nominal),
    .cfg_filter_shift (cfg_filter_shift),
    .cfg_gain_shift   (cfg_gain_shift),
    .cfg_freq_center  (cfg_freq_center),
    .block_lock       (block_lock),
    .bist_active      (bist_active),
    .freq_word        (freq_word),
    .frame_error      (frame_error),
    .ev_block         (ev_block),
    .ev_hdr_err       (ev_hdr_err),
    .ev_lock_loss     (ev_lock_loss),
    .ev_decode_err    (ev_decode_err),
    .ev_frame         (ev_frame),
    .ev_parity_err    (ev_parity_err)
  );

  // Test access port and segment-insertion network
  logic tap_ijtag_sel;
  logic tap_capture_dr;
  logic tap_shift_dr;
  logic tap_update_dr;
  logic tap_reset;
  logic sib_tdo;

  ydm_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .ijtag_sel   (tap_ijtag_sel),
    .capture_dr  (tap_capture_dr),
    .shift_dr    (tap_shift_dr),
    .update_dr   (tap_update_dr),
    .tap_reset   (tap_reset),
    .ijtag_tdo   (sib_tdo)
  );

  ydm_sib_net u_sib_net (
    .tck           (tck),
    .trst_n        (trst_n),
    .core_arst_n   (rst_n),
    .select        (tap_ijtag_sel),
    .capture_dr    (tap_capture_dr),
    .shift_dr      (tap_shift_dr),
    .update_dr     (tap_update_dr),
    .tap_reset     (tap_reset),
    .tdi           (tdi),
    .tdo           (sib_tdo),
    .in_enable     (tdr_in_enable),
    .in_run        (tdr_in_run),
    .eg_enable     (tdr_eg_enable),
    .eg_run        (tdr_eg_run),
    .in_done       (in_bist_done),
    .in_fail       (in_bist_fail),
    .eg_done       (eg_bist_done),
    .eg_fail       (eg_bist_fail)
  );

  // Scan chains are stitched after placement; outputs tied low until then
  assign scan_out = '0;

endmodule
