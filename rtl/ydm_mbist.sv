// Memory BIST: TDR bits into the core domain and one March C- controller per SRAM group
module ydm_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic       tdr_in_enable,
  input  logic       tdr_in_run,
  input  logic       tdr_eg_enable,
  input  logic       tdr_eg_run,
  output logic       bist_active,

  output logic       in_sel,
  output logic       in_ce,
  output logic       in_we,
  output logic [5:0] in_addr,
  output logic       in_data,
  output logic       in_cmp,
  input  logic [3:0] in_mismatch,

  output logic       eg_sel,
  output logic       eg_ce,
  output logic       eg_we,
  output logic [7:0] eg_addr,
  output logic       eg_data,
  output logic       eg_cmp,
  input  logic [7:0] eg_mismatch,

  output logic       in_done,
  output logic [3:0] in_fail,
  output logic       eg_done,
  output logic [7:0] eg_fail
);

  logic in_run_sync;
  logic eg_run_sync;

  // TDR bits from tck
  // test_mode blocks them because the TAP network is outside the scan chains,
  // so its bits would be unknown to the pattern generator at capture.
  ydm_sync u_in_enable_sync (
    .clk (clk),
    .d   (tdr_in_enable & ~test_mode),
    .q   (in_sel)
  );

  ydm_sync u_in_run_sync (
    .clk (clk),
    .d   (tdr_in_run & ~test_mode),
    .q   (in_run_sync)
  );

  ydm_sync u_eg_enable_sync (
    .clk (clk),
    .d   (tdr_eg_enable & ~test_mode),
    .q   (eg_sel)
  );

  ydm_sync u_eg_run_sync (
    .clk (clk),
    .d   (tdr_eg_run & ~test_mode),
    .q   (eg_run_sync)
  );

  assign bist_active = in_sel | eg_sel;

  // Ingress macros, 4 x 64 words, one register stage in each wrapper
  ydm_march #(
    .ADDR_WIDTH (6),
    .MACROS     (4),
    .STAGES     (1)
  ) u_in_march (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (in_sel),
    .run      (in_run_sync),
    .ce       (in_ce),
    .we       (in_we),
    .addr     (in_addr),
    .data     (in_data),
    .cmp      (in_cmp),
    .mismatch (in_mismatch),
    .done     (in_done),
    .fail     (in_fail)
  );

  // Egress macros, 8 x 256 words
  ydm_march #(
    .ADDR_WIDTH (8),
    .MACROS     (8)
  ) u_eg_march (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (eg_sel),
    .run      (eg_run_sync),
    .ce       (eg_ce),
    .we       (eg_we),
    .addr     (eg_addr),
    .data     (eg_data),
    .cmp      (eg_cmp),
    .mismatch (eg_mismatch),
    .done     (eg_done),
    .fail     (eg_fail)
  );

endmodule
