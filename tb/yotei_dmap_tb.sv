// Top-level testbench of Yotei-DMAP, one run per +test=NAME
module yotei_dmap_tb;

  // Ports of the design
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_sof = 1'b0;
  logic         rx_ready;
  logic [65:0]  tx_lane0_data;
  logic [65:0]  tx_lane1_data;
  logic [65:0]  tx_lane2_data;
  logic [65:0]  tx_lane3_data;
  logic [3:0]   tx_lane_valid;
  logic [31:0]  freq_word;
  logic         freq_update;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  yotei_dmap dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_sof        (rx_sof),
    .rx_ready      (rx_ready),
    .tx_lane0_data (tx_lane0_data),
    .tx_lane1_data (tx_lane1_data),
    .tx_lane2_data (tx_lane2_data),
    .tx_lane3_data (tx_lane3_data),
    .tx_lane_valid (tx_lane_valid),
    .freq_word     (freq_word),
    .freq_update   (freq_update),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run selection
  string test_name = "workload";
  real   clk_period_ns = 0.941;
  real   clk_high_ns = 0.471;
  real   clk_low_ns = 0.470;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_high_ns = $itor($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
      clk_low_ns = clk_period_ns - clk_high_ns;
    end
  end

  // Clocks
  // The three clocks start at unrelated phases, and 10 ns is no multiple of
  // the core period, so pclk drifts across clk as it would on the chip.
  int unsigned cycle = 0;
  int unsigned pclk_cycle = 0;

  initial begin
    #0.2;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #3.7;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  `include "report.svh"
  `include "reset_driver.svh"
  `include "apb_driver.svh"
  `include "tap_driver.svh"
  `include "rx_driver.svh"
  `include "lane_monitor.svh"
  `include "loop_checker.svh"
  `include "case_files.svh"
  `include "lock_breaks.svh"
  `include "tests_traffic.svh"
  `include "tests_control.svh"
  `include "tests_holdover.svh"

  // Core-clock monitors, in a fixed order
  always @(negedge clk) begin
    rx_sample();
    lanes_sample();
    loop_sample();
    rx_drive();
  end

  // Test dispatch
  initial begin : main
    #0.1;
    case (test_name)
      "workload": test_workload();
      "gapped":   test_gapped();
      "offsets":  test_offsets();
      "latency":  test_latency();
      "skew":     test_skew();
      "lock":     test_lock();
      "resets": begin
        test_resets();
        test_short_reset();
      end
      "apb":      test_apb();
      "bist":     test_bist();
      "holdover": test_holdover();
      "relock":   test_relock();
      "bist_holdover": test_bist_holdover();
      default: begin
        report_error($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
