// Memory BIST of the twelve SRAMs, run from the TAP pins as in the test-access program
`timescale 1ns/1ps

module bist_tap_tb;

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

  `DUT_TOP dut (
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

  // Clocks at unrelated phases
  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #0.471;
      clk = 1'b0;
      #0.470;
    end
  end

  initial begin
    #1.1;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #2.9;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // Core cycles and the watchdog
  localparam int CycleLimit = 50000;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CycleLimit + 10000) begin
      $display("BIST FAIL no result after %0d core cycles", cycle);
      $finish;
    end
  end

  // TAP master, driving after the falling edge and sampling tdo at the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    #2.0;
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_move(input logic mode);
    logic ignored;
    tap_step(mode, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through one scan back to Run-Test/Idle, bit 0 first
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic sampled;

    data_out = '0;
    tap_move(1'b1);
    if (instruction) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // FAIL and DONE bits of the 20-bit vector, and the macro behind each FAIL bit
  localparam logic [19:0] FailBits = 20'hF0FF0;
  localparam logic [19:0] DoneBits = 20'h08008;

  string macro_names [20];

  initial begin
    macro_names[4]  = "u_egress_buf.u_lane0_lo";
    macro_names[5]  = "u_egress_buf.u_lane0_hi";
    macro_names[6]  = "u_egress_buf.u_lane1_lo";
    macro_names[7]  = "u_egress_buf.u_lane1_hi";
    macro_names[8]  = "u_egress_buf.u_lane2_lo";
    macro_names[9]  = "u_egress_buf.u_lane2_hi";
    macro_names[10] = "u_egress_buf.u_lane3_lo";
    macro_names[11] = "u_egress_buf.u_lane3_hi";
    macro_names[16] = "u_ingress_buf.u_bank0";
    macro_names[17] = "u_ingress_buf.u_bank1";
    macro_names[18] = "u_ingress_buf.u_bank2";
    macro_names[19] = "u_ingress_buf.u_bank3";
  end

  int errors = 0;

  task automatic expect_value(string step, logic [31:0] seen, logic [31:0] expected, int length);
    logic [31:0] mask;

    mask = (length == 32) ? 32'hFFFFFFFF : ((32'd1 << length) - 1);
    if ((seen & mask) !== (expected & mask)) begin
      $display("BIST step %s: read 0x%0h, expected 0x%0h", step, seen & mask, expected & mask);
      errors++;
    end
  endtask

  // Test-access program
  initial begin : access_program
    logic [31:0] captured;
    logic [31:0] status;
    logic [19:0] expect_fail;
    int          start_cycle;
    int          run_cycle;
    int          reads;

    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      expect_fail = '0;
    end

    // Resets with every clock running
    #100.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    #200.0;

    // Step 1, Test-Logic-Reset and Run-Test/Idle
    start_cycle = cycle;
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);

    // Step 2, IDCODE after reset
    tap_scan(1'b0, 32, 32'h0, captured);
    expect_value("2", captured, 32'h27D3A001, 32);

    // Step 3, IJTAG_ACCESS
    tap_scan(1'b1, 4, 32'h8, captured);
    expect_value("3", captured, 32'h1, 4);

    // Step 4, both SIBs open
    tap_scan(1'b0, 2, 32'h3, captured);
    expect_value("4", captured, 32'h0, 2);

    // Step 5, ENABLE and RUN in both TDRs
    tap_scan(1'b0, 20, 32'h07007, captured);
    expect_value("5", captured, 32'h01001, 20);
    run_cycle = cycle;

    // Step 6, wait in Run-Test/Idle
    repeat (200) tap_move(1'b0);

    // Step 7, status until both DONE bits are set
    reads = 0;
    do begin
      tap_scan(1'b0, 20, 32'h07007, status);
      reads++;
    end while ((status[19:0] & DoneBits) != DoneBits && cycle < CycleLimit);
    $display("BIST status 0x%05h after %0d reads, DONE read %0d core cycles after step 5", status[19:0], reads,
             cycle - run_cycle);
    expect_value("7", status, 32'h07007 | DoneBits | {12'h0, expect_fail}, 20);

    // Step 8, ENABLE and RUN cleared with the status kept
    tap_scan(1'b0, 20, 32'h01001, captured);
    expect_value("8", captured, status, 20);

    // Results
    for (int i = 0; i < 20; i++) begin
      if (FailBits[i]) begin
        $display("BIST macro %s %s", macro_names[i], status[i] === 1'b0 ? "pass" : "FAIL");
      end
    end
    $display("BIST cycles %0d", cycle - start_cycle);
    if (cycle - start_cycle > CycleLimit) begin
      $display("BIST program took more than %0d core cycles", CycleLimit);
      errors++;
    end
    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL %0d steps", errors);
    end
    $finish;
  end

endmodule
