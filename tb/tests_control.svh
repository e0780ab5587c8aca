// Reset, register and test-access runs

// pclk edge count when a reset pin last fell
int reset_fall_edge = 0;

// An access cut by a reset must end with pslverr once the APB side has
// seen the reset (third edge for rst_n, fourth for presetn). One that
// ended before then may end either way.
task automatic apb_expect_cut(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input int edges_to_reset, input string what, output bit carried_out);
  logic [31:0] read_data;
  bit          slave_error;

  apb_transfer(write, address, write_data, read_data, slave_error);
  carried_out = !slave_error;
  if (apb_last_end_edge - reset_fall_edge >= edges_to_reset && !slave_error) begin
    report_error($sformatf("%s ends at edge %0d after the reset without pslverr", what, apb_last_end_edge - reset_fall_edge));
  end
  if (slave_error && read_data !== 32'h0) begin
    report_error($sformatf("%s: prdata is 0x%08h, expected 0", what, read_data));
  end
endtask

// One access with the slave error it must end with
task automatic apb_expect_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                 input bit error_expected, input string what);
  logic [31:0] read_data;
  bit          slave_error;

  apb_transfer(write, address, write_data, read_data, slave_error);
  if (slave_error != error_expected) begin
    report_error($sformatf("%s: pslverr is %0d, expected %0d", what, slave_error, error_expected));
  end
  if ((slave_error || write) && read_data !== 32'h0) begin
    report_error($sformatf("%s: prdata is 0x%08h, expected 0", what, read_data));
  end
endtask

// Raise rst_n 1 ns after a falling pclk edge, clear of any rising edge
task automatic core_release_between_pclk_edges();
  @(negedge pclk);
  #1.0;
  rst_n = 1'b1;
endtask

// An access started after this has its setup phase at the given rising edge
// after a release between edges
task automatic wait_for_setup_edge(int count);
  repeat (count - 2) @(negedge pclk);
endtask

task automatic skews_write(int skew [4]);
  for (int lane = 0; lane < 4; lane++) begin
    apb_write(REG_LANE_SKEW0 + 4 * lane, skew[lane]);
  end
endtask

task automatic skews_expect(int skew [4], string when);
  for (int lane = 0; lane < 4; lane++) begin
    apb_expect(REG_LANE_SKEW0 + 4 * lane, skew[lane], $sformatf("LANE_SKEW%0d %s", lane, when));
  end
endtask

typedef enum {
  CUT_BY_CORE_RESET,
  CUT_BY_APB_RESET,
  CUT_BY_TAP_RESET
} cut_t;

// Short case from a clean start with one reset pin pulsed in its middle
// A core reset ends the case. The other two must leave it untouched.
task automatic traffic_with_interrupt(string name, int after_cycles, cut_t kind, int width, int skew [4]);
  int blocks_before;

  report_step($sformatf("%s with %s", name, kind.name()));
  pulse_core_reset(4);
  wait_cycles(8);
  wait_pclk(6);
  core_reset_checks_resume();
  skews_write(skew);
  case_load(name);
  checks_start();
  rx_pace = PACE_FULL;
  rx_last_accept_cycle = cycle;
  rx_enabled = 1'b1;
  wait_cycles(after_cycles);
  case (kind)
    CUT_BY_CORE_RESET: begin
      pulse_core_reset(width);
      rx_enabled = 1'b0;
      wait_cycles(10);
      blocks_before = lane_blocks_total;
      wait_cycles(100);
      if (lane_blocks_total != blocks_before) begin
        report_error("lanes still send after the core reset");
      end
      core_reset_checks_resume();
    end
    CUT_BY_APB_RESET: begin
      pulse_apb_reset(width);
      play(PACE_FULL);
      lanes_expect_complete(skew);
    end
    default: begin
      pulse_tap_reset();
      play(PACE_FULL);
      lanes_expect_complete(skew);
    end
  endcase
endtask

// After a core reset the datapath starts empty and a case plays from its start
task automatic core_reset_checks_resume();
  loop_restart();
  lanes_restart();
  lanes_mark();
  rx_rewind();
  freq_word_before = freq_word;
endtask

task automatic replay_case(string name, int skew [4]);
  bit [3:0] unskewed;

  report_step($sformatf("%s replayed", name));
  case_load(name);
  checks_start();
  play(PACE_FULL);
  lanes_expect_complete(skew);
  for (int lane = 0; lane < 4; lane++) begin
    unskewed[lane] = skew[lane] == 0;
  end
  latency_check(14, unskewed);
endtask

task automatic test_resets();
  int           skew [4];
  int           kept [4];
  logic [31:0]  value;
  logic [255:0] data_out;
  bit           carried_out;

  watchdog_cycles = 30000;
  power_on_reset();

  // Core reset in traffic, in an access and on the first access after it
  report_step("rst_n in an access");
  kept = '{4, 8, 15, 16};
  skews_write(kept);
  // The reset falls just after the setup edge, so the access is still
  // in flight when the APB side sees the core in reset
  fork
    apb_expect_cut(1'b1, REG_LANE_SKEW0 + 8, 77, 3, "write cut by rst_n", carried_out);
    begin
      @(posedge apb_psel);
      @(posedge pclk);
      #1.0;
      reset_fall_edge = pclk_cycle;
      pulse_core_reset(11);
    end
  join
  core_reset_checks_resume();
  skews_expect(no_skew, "after rst_n");
  apb_expect(REG_NOMINAL, NOMINAL_RESET, "NOMINAL after rst_n");
  apb_expect(REG_FREQ_WORD, 0, "FREQ_WORD after rst_n");

  report_step("access while the core is in reset");
  rst_n = 1'b0;
  wait_pclk(8);
  apb_expect_access(1'b0, REG_ID, 0, 1'b1, "read in core reset");
  apb_expect_access(1'b1, REG_LANE_SKEW0, 9, 1'b1, "write in core reset");
  core_release_between_pclk_edges();
  wait_for_setup_edge(4);
  apb_expect_access(1'b1, REG_LANE_SKEW0, 10, 1'b1, "write set up at the fourth edge after rst_n rises");
  rst_n = 1'b0;
  wait_pclk(4);
  core_release_between_pclk_edges();
  wait_for_setup_edge(5);
  apb_expect_access(1'b1, REG_LANE_SKEW0, 12, 1'b0, "write set up at the fifth edge after rst_n rises");
  apb_expect(REG_LANE_SKEW0, 12, "LANE_SKEW0 written at the fifth edge");
  core_reset_checks_resume();

  report_step("rst_n pulses of 2 and 11 cycles");
  fork
    apb_expect_cut(1'b1, REG_LANE_SKEW0 + 4, 33, 3, "write cut by a 2-cycle rst_n", carried_out);
    begin
      @(posedge apb_psel);
      @(posedge pclk);
      #1.0;
      reset_fall_edge = pclk_cycle;
      pulse_core_reset(2);
    end
  join
  apb_expect(REG_LANE_SKEW0, 0, "LANE_SKEW0 after a 2-cycle rst_n");
  apb_expect(REG_LANE_SKEW0 + 4, 0, "LANE_SKEW1 after a 2-cycle rst_n");
  pulse_core_reset(2);
  wait_pclk(6);
  apb_expect_access(1'b1, REG_LANE_SKEW0 + 4, 34, 1'b0, "write after a 2-cycle rst_n between accesses");
  apb_expect(REG_LANE_SKEW0 + 4, 34, "LANE_SKEW1 after a 2-cycle rst_n between accesses");
  pulse_core_reset(11);
  wait_pclk(6);
  apb_expect(REG_LANE_SKEW0 + 4, 0, "LANE_SKEW1 after an 11-cycle rst_n between accesses");
  core_reset_checks_resume();

  // Core reset pulses in traffic, then the case from a clean start
  traffic_with_interrupt("offset_000", 700, CUT_BY_CORE_RESET, 11, no_skew);
  replay_case("offset_000", no_skew);
  traffic_with_interrupt("offset_000", 900, CUT_BY_CORE_RESET, 2, no_skew);
  replay_case("offset_000", no_skew);

  // APB reset alone after odd and even access counts
  // The counts are taken from the previous APB reset, since either reset
  // returns both halves of the handshake to idle
  report_step("presetn after an odd access count");
  pulse_apb_reset(2);
  apb_write(REG_LANE_SKEW0, 3);
  apb_expect(REG_LANE_SKEW0, 3, "LANE_SKEW0");
  apb_read(REG_ID, value);
  pulse_apb_reset(3);
  apb_write(REG_LANE_SKEW0 + 8, 21);
  apb_expect(REG_LANE_SKEW0 + 8, 21, "LANE_SKEW2 written after presetn");
  report_step("presetn after an even access count");
  apb_read(REG_ID, value);
  apb_read(REG_ID, value);
  pulse_apb_reset(4);
  apb_write(REG_LANE_SKEW0 + 12, 42);
  apb_expect(REG_LANE_SKEW0 + 12, 42, "LANE_SKEW3 written after presetn");
  skew = '{3, 0, 21, 42};
  skews_expect(skew, "after two APB resets");

  report_step("access in the first cycle after presetn");
  presetn = 1'b0;
  wait_pclk(3);
  fork
    apb_expect_access(1'b1, REG_LANE_SKEW0 + 8, 5, 1'b0, "write set up at the first edge after presetn rises");
    begin
      @(negedge pclk);
      #1.0;
      presetn = 1'b1;
    end
  join
  skew[2] = 5;
  skews_expect(skew, "after a write in the first cycle after presetn");

  // A presetn pulse from 4.0 to 4.5 ns after the setup edge
  report_step("presetn in an access");
  fork
    apb_expect_cut(1'b1, REG_LANE_SKEW0 + 12, 7, 4, "write cut by a 0.5 ns presetn pulse", carried_out);
    begin
      @(posedge apb_psel);
      @(posedge pclk);
      #4.0;
      reset_fall_edge = pclk_cycle;
      presetn = 1'b0;
      #0.5;
      presetn = 1'b1;
    end
  join
  apb_read(REG_LANE_SKEW0 + 12, value);
  if (value != 42 && value != 7 || carried_out && value != 7) begin
    report_error($sformatf("LANE_SKEW3 reads %0d after an interrupted write of 7 over 42", value));
  end
  apb_write(REG_LANE_SKEW0 + 12, 0);
  apb_write(REG_LANE_SKEW0 + 8, 0);
  skew = '{3, 0, 0, 0};
  skews_expect(skew, "after the interrupted write");

  // The skew in use is the one read back, so lane 0 keeps three blocks
  traffic_with_interrupt("offset_001", 600, CUT_BY_APB_RESET, 3, skew);
  skews_expect(skew, "after presetn in traffic");
  apb_write(REG_LANE_SKEW0, 0);

  // TAP reset alone touches neither traffic nor registers
  report_step("trst_n in traffic and in an access");
  fork
    apb_expect_access(1'b1, REG_LANE_SKEW0 + 4, 6, 1'b0, "write during trst_n");
    pulse_tap_reset();
  join
  apb_expect(REG_LANE_SKEW0 + 4, 6, "LANE_SKEW1 written during trst_n");
  apb_write(REG_LANE_SKEW0 + 4, 0);
  traffic_with_interrupt("offset_063", 800, CUT_BY_TAP_RESET, 1, no_skew);

  report_step("TAP scan in the first cycle after trst_n");
  fork
    pulse_tap_reset();
    begin
      @(negedge trst_n);
      tms = 1'b0;
      @(posedge trst_n);
      tap_shift_dr(32, 256'h0, data_out);
      check_equal("IDCODE in the first scan after trst_n", data_out[31:0], IDCODE_VALUE);
    end
  join

  report_step("trst_n in a TAP scan");
  tap_reset_by_tms();
  fork
    begin
      logic [3:0] captured;
      tap_shift_ir(4'b1000, captured);
    end
    begin
      #70.0;
      trst_n = 1'b0;
      #13.0;
      trst_n = 1'b1;
    end
  join
  tap_idcode_expect("first scan after trst_n");
endtask

// IDCODE from Test-Logic-Reset, entered by tms high or trst_n
task automatic tap_idcode_expect(string when);
  logic [255:0] data_out;

  tap_reset_by_tms();
  tap_shift_dr(32, 256'h0, data_out);
  if (data_out[31:0] !== IDCODE_VALUE) begin
    report_error($sformatf("IDCODE reads 0x%08h %s", data_out[31:0], when));
  end
endtask

// Registers
localparam logic [11:0] RW_ADDRESS [5] = '{REG_CTRL, REG_NOMINAL, REG_LOOP, REG_FREQ_CENTER, REG_LANE_SKEW0 + 8};
localparam logic [31:0] RW_MASK [5] = '{32'h00000001, 32'h00FFFFFF, 32'h00000F0F, 32'hFFFFFFFF, 32'h000000FF};

task automatic test_apb();
  logic [31:0] value;
  logic [31:0] previous;
  logic [31:0] pattern;
  logic [11:0] unused [7] = '{12'h034, 12'h038, 12'h03C, 12'h064, 12'h100, 12'hFFC, 12'h006};
  logic [11:0] read_only [7] = '{REG_ID, REG_STATUS, REG_FREQ_WORD, REG_FRAME_ERROR, REG_BLOCK_COUNT, REG_FRAME_COUNT,
                                 REG_PARITY_ERROR_COUNT0 + 12};
  int          clear_cycle;

  watchdog_cycles = 16000;
  power_on_reset();

  report_step("reset values");
  apb_expect(REG_ID, ID_VALUE, "ID");
  apb_expect(REG_CTRL, 0, "CTRL");
  apb_expect(REG_STATUS, 0, "STATUS");
  apb_expect(REG_COUNTER_CLEAR, 0, "COUNTER_CLEAR");
  for (int lane = 0; lane < 4; lane++) begin
    apb_expect(REG_LANE_SKEW0 + 4 * lane, 0, $sformatf("LANE_SKEW%0d", lane));
  end
  apb_expect(REG_NOMINAL, NOMINAL_RESET, "NOMINAL");
  apb_expect(REG_LOOP, LOOP_RESET, "LOOP");
  apb_expect(REG_FREQ_CENTER, FREQ_CENTER_RESET, "FREQ_CENTER");
  apb_expect(REG_FREQ_WORD, 0, "FREQ_WORD");
  apb_expect(REG_FRAME_ERROR, 0, "FRAME_ERROR");
  for (int counter = 0; counter < 9; counter++) begin
    apb_expect(REG_BLOCK_COUNT + 4 * counter, 0, $sformatf("counter %0d", counter));
  end

  report_step("read and write");
  for (int i = 0; i < 5; i++) begin
    for (int step = 0; step < 4; step++) begin
      case (step)
        0:       pattern = 32'hFFFFFFFF;
        1:       pattern = 32'h5A5A5A5A;
        2:       pattern = 32'hA5A5A5A5;
        default: pattern = 32'h00000000;
      endcase
      if (RW_ADDRESS[i] == REG_LANE_SKEW0 + 8) begin
        pattern = (step == 0) ? 32'd192 : pattern & 32'h7F;
      end
      apb_expect_access(1'b1, RW_ADDRESS[i], pattern, 1'b0, $sformatf("write of 0x%08h to 0x%03h", pattern, RW_ADDRESS[i]));
      apb_expect(RW_ADDRESS[i], pattern & RW_MASK[i], "register written");
    end
  end
  apb_write(REG_NOMINAL, NOMINAL_RESET);
  apb_write(REG_LOOP, LOOP_RESET);
  apb_write(REG_FREQ_CENTER, FREQ_CENTER_RESET);

  // Back-to-back transfers, where a setup phase follows the access edge
  report_step("back-to-back transfers");
  apb_back_to_back = 1'b1;
  for (int i = 0; i < 4; i++) begin
    apb_write(REG_LANE_SKEW0 + 4 * i, 10 * i + 1);
    apb_expect(REG_LANE_SKEW0 + 4 * i, 10 * i + 1, "LANE_SKEW read back to back");
  end
  for (int i = 0; i < 4; i++) begin
    apb_write(REG_LANE_SKEW0 + 4 * i, 0);
  end
  apb_expect(REG_ID, ID_VALUE, "ID read back to back");
  apb_back_to_back = 1'b0;
  @(negedge pclk);
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
  apb_chained = 1'b0;

  report_step("illegal values and addresses");
  apb_write(REG_LANE_SKEW0 + 4, 100);
  apb_expect_access(1'b1, REG_LANE_SKEW0 + 4, 193, 1'b1, "skew of 193");
  apb_expect_access(1'b1, REG_LANE_SKEW0 + 4, 255, 1'b1, "skew of 255");
  apb_expect(REG_LANE_SKEW0 + 4, 100, "LANE_SKEW1 after illegal writes");
  apb_write(REG_LANE_SKEW0 + 4, 0);
  foreach (read_only[i]) begin
    apb_read(read_only[i], previous);
    apb_expect_access(1'b1, read_only[i], 32'h00000055, 1'b1, $sformatf("write to read-only 0x%03h", read_only[i]));
    apb_expect(read_only[i], previous, "read-only register after a write");
  end
  foreach (unused[i]) begin
    apb_expect_access(1'b0, unused[i], 0, 1'b1, $sformatf("read of unused 0x%03h", unused[i]));
    apb_expect_access(1'b1, unused[i], 32'hFFFFFFFF, 1'b1, $sformatf("write to unused 0x%03h", unused[i]));
  end
  apb_expect(REG_CTRL, 0, "CTRL after writes to unused addresses");

  // Counters in traffic
  // Frames are marked every 50 words with the loop disabled, so FRAME_COUNT
  // runs while freq_word must stay at zero.
  report_step("counters");
  case_load("offset_000");
  checks_start();
  rx_sof_period = 50;
  rx_pace = PACE_FULL;
  rx_last_accept_cycle = cycle;
  rx_enabled = 1'b1;
  previous = 0;
  for (int i = 0; i < 6; i++) begin
    apb_read(REG_BLOCK_COUNT, value);
    if (value < previous) begin
      report_error($sformatf("BLOCK_COUNT falls from %0d to %0d", previous, value));
    end
    previous = value;
  end
  clear_cycle = cycle;
  while (previous < 20 && cycle - clear_cycle < 3000) begin
    apb_read(REG_BLOCK_COUNT, value);
    if (value < previous) begin
      report_error($sformatf("BLOCK_COUNT falls from %0d to %0d", previous, value));
    end
    previous = value;
  end
  apb_write(REG_COUNTER_CLEAR, 32'h00000001);
  clear_cycle = cycle;
  apb_read(REG_BLOCK_COUNT, value);
  if (value >= previous && previous > 8) begin
    report_error($sformatf("BLOCK_COUNT reads %0d just after its clear, %0d before", value, previous));
  end
  play(PACE_FULL);
  rx_sof_period = 0;
  lanes_expect_complete(no_skew);
  apb_read(REG_BLOCK_COUNT, value);
  if (value == 0 || value >= case_meta[META_ROWS]) begin
    report_error($sformatf("BLOCK_COUNT reads %0d after a clear in traffic, %0d blocks in all", value, case_meta[META_ROWS]));
  end
  apb_expect(REG_FRAME_COUNT, rx_frames_accepted, "FRAME_COUNT");
  apb_expect(REG_FREQ_WORD, 0, "FREQ_WORD with the loop disabled");
  apb_expect(REG_FRAME_ERROR, 0, "FRAME_ERROR with the loop disabled");
  apb_expect(REG_STATUS, 1, "STATUS in lock");
  apb_write(REG_COUNTER_CLEAR, 32'h00000010);
  apb_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after its clear");
  apb_expect(REG_BLOCK_COUNT, value, "BLOCK_COUNT after the clear of FRAME_COUNT");
  apb_write(REG_COUNTER_CLEAR, 32'h000001FF);
  for (int counter = 0; counter < 9; counter++) begin
    apb_expect(REG_BLOCK_COUNT + 4 * counter, 0, $sformatf("counter %0d after clearing all", counter));
  end
endtask

// Memory BIST from the TAP pins
bit          hold_expected = 1'b0;
logic [31:0] held_word = '0;

always @(negedge clk) begin
  if (hold_expected) begin
    if (tx_lane_valid != 4'b0000) begin
      report_error($sformatf("tx_lane_valid is %b during memory BIST", tx_lane_valid));
    end
    if (rx_ready) begin
      report_error("rx_ready high during memory BIST");
    end
    if (freq_update || freq_word !== held_word) begin
      report_error($sformatf("freq_word moves to 0x%08h during memory BIST", freq_word));
    end
  end
end

task automatic ijtag_scan(int length, logic [19:0] data_in, logic [19:0] expected, string what);
  logic [255:0] data_out;

  tap_shift_dr(length, {236'h0, data_in}, data_out);
  if (data_out[19:0] !== expected) begin
    report_error($sformatf("%s: IJTAG scan reads 0x%05h, expected 0x%05h", what, data_out[19:0], expected));
  end
endtask

// Steps 3 to 8 of the BIST program, with the datapath hold checked throughout
task automatic bist_session(bit open_network, logic [19:0] first_capture, output int cycles);
  logic [255:0] data_out;
  logic [3:0]   captured;
  logic [31:0]  value;
  int           start_cycle;
  int           polls;

  start_cycle = cycle;
  if (open_network) begin
    tap_shift_ir(4'b1000, captured);
    check_equal("IR capture", captured, 4'b0001);
    ijtag_scan(2, 20'h3, 20'h0, "open both SIBs");
  end
  bist_window = 1'b1;
  ijtag_scan(20, 20'h07007, first_capture, "set ENABLE and RUN");
  held_word = freq_word;
  hold_expected = 1'b1;
  rx_enabled = 1'b0;
  apb_expect(REG_STATUS, 32'h2, "STATUS while BIST runs");
  loop_lock_confirmed();
  tap_idle(200);

  polls = 0;
  tap_shift_dr(20, 256'h07007, data_out);
  while (!(data_out[3] && data_out[15]) && polls < 20) begin
    polls++;
    tap_shift_dr(20, 256'h07007, data_out);
  end
  if (data_out[19:0] !== 20'h0F00F) begin
    report_error($sformatf("BIST status reads 0x%05h, expected 0x0F00F (DONE and no FAIL)", data_out[19:0]));
  end
  hold_expected = 1'b0;
  ijtag_scan(20, 20'h01001, 20'h0F00F, "clear ENABLE and RUN");
  cycles = cycle - start_cycle;
  wait_cycles(12);
  bist_window = 1'b0;
  if (!rx_ready) begin
    report_error("rx_ready still low after BIST");
  end
  apb_read(REG_STATUS, value);
  if (value[1]) begin
    report_error("STATUS.BIST_ACTIVE still set after BIST");
  end
endtask

// Runs stopped by trst_n on consecutive core cycles, for one controller
// with only its SIB open. The path runs tdi, ingress TDR, ingress SIB,
// egress TDR, egress SIB, tdo, so with the egress SIB open it is 13 bits:
// V[0] the egress SIB, V[11:1] the egress TDR and V[12] the closed ingress
// SIB; with the ingress SIB open it is 9 bits: V[0] the closed egress SIB,
// V[1] the ingress SIB and V[8:2] the ingress TDR. Each scan reads the
// status that the previous stopped run left and starts the next run. The
// status must show no FAIL and the write bits cleared. An egress run in the
// swept window must not read DONE either. An ingress sweep reaches the end
// of the run, so from some stop on the run has finished and reads DONE: from
// there on every later stop must read it too, and the bench prints where
// that begins.
task automatic bist_stop_sweep(bit ingress, int first_offset, int last_offset);
  logic [3:0]   captured;
  logic [255:0] data_out;
  int           length;
  logic [19:0]  open_sib;
  logic [12:0]  run_value;
  logic [12:0]  idle_value;
  logic [12:0]  done_mask;
  logic [12:0]  status;
  int           first_done;
  string        name;

  length     = ingress ? 9 : 13;
  open_sib   = ingress ? 20'h2 : 20'h1;
  run_value  = ingress ? 13'h000E : 13'h0007;
  idle_value = ingress ? 13'h0002 : 13'h0001;
  done_mask  = ingress ? 13'h0010 : 13'h0008;
  name       = ingress ? "ingress" : "egress";
  first_done = -1;
  bist_window = 1'b1;
  for (int offset = first_offset; offset <= last_offset + 1; offset++) begin
    tap_move(1'b0);
    tap_shift_ir(4'b1000, captured);
    ijtag_scan(2, open_sib, 20'h0, $sformatf("open the %s SIB", name));
    tap_shift_dr(length, (offset <= last_offset) ? 256'(run_value) : 256'(idle_value), data_out);
    status = data_out[12:0] & 13'((1 << length) - 1);
    if (offset > first_offset) begin
      if ((status & ~done_mask) !== idle_value) begin
        report_error($sformatf("%s status reads 0x%04h after a run stopped %0d cycles after its update, expected 0x%04h%s",
                               name, status, offset - 1, idle_value, ingress ? " with or without DONE" : ""));
      end else if ((status & done_mask) != 0) begin
        if (!ingress) begin
          report_error($sformatf("egress status reads DONE after a run stopped %0d cycles after its update", offset - 1));
        end else if (first_done < 0) begin
          first_done = offset - 1;
        end
      end else if (first_done >= 0) begin
        report_error($sformatf("%s status reads DONE after a stop %0d cycles after the update, but not after one at %0d",
                               name, first_done, offset - 1));
      end
    end
    if (offset > last_offset) begin
      break;
    end

    while (cycle < tap_update_cycle + offset) begin
      @(negedge clk);
    end
    #0.1;
    trst_n = 1'b0;
    @(negedge tck);
    #2.0;
    trst_n = 1'b1;
  end
  if (ingress) begin
    $display("%s runs stopped %0d to %0d cycles after the update: DONE without FAIL from a stop at %0d cycles on, neither before",
             name, first_offset, last_offset, first_done);
  end
  wait_cycles(12);
  bist_window = 1'b0;
endtask

task automatic test_bist();
  logic [255:0] data_out;
  logic [3:0]   captured;
  int           cycles;
  int           start_cycle;

  watchdog_cycles = 56000;
  power_on_reset();

  report_step("TAP registers");
  start_cycle = cycle;
  tap_move(1'b0);
  tap_shift_dr(32, 256'h0, data_out);
  check_equal("IDCODE after trst_n", data_out[31:0], IDCODE_VALUE);
  // Each bypass scan leaves a 1 behind, so the capture of 0 shows
  tap_shift_ir(4'b1111, captured);
  check_equal("IR capture", captured, 4'b0001);
  tap_shift_dr(9, 256'h15A, data_out);
  check_equal("BYPASS scan", data_out[8:0], 9'h0B4);
  tap_shift_dr(9, 256'h0A5, data_out);
  check_equal("second BYPASS scan", data_out[8:0], 9'h14A);
  tap_shift_ir(4'b0000, captured);
  tap_shift_dr(9, 256'h0A5, data_out);
  check_equal("EXTEST scan through bypass", data_out[8:0], 9'h14A);
  tap_idcode_expect("after Test-Logic-Reset by tms");

  // Pause states, and an IR update straight from Capture-IR, which loads
  // the capture value 0001 (SAMPLE/PRELOAD, so the bypass register)
  tap_shift_paused(1'b0, 32, 12, 256'h0, data_out);
  check_equal("IDCODE through Pause-DR", data_out[31:0], IDCODE_VALUE);
  tap_shift_paused(1'b1, 4, 2, 256'hF, data_out);
  check_equal("IR capture through Pause-IR", data_out[3:0], 4'b0001);
  tap_shift_dr(9, 256'h15A, data_out);
  check_equal("BYPASS scan after a paused IR scan", data_out[8:0], 9'h0B4);
  tap_skip_shift(1'b1);
  tap_shift_dr(9, 256'h0A5, data_out);
  check_equal("bypass after an IR update from Capture-IR", data_out[8:0], 9'h14A);
  tap_reset_by_tms();

  // First session in traffic
  report_step("BIST in traffic");
  case_load("workload");
  loop_configure(NOMINAL_RESET, 2, 12, FREQ_CENTER_RESET);
  loop_enable(1'b1);
  rx_sof_period = 300;
  checks_start();
  rx_pace = PACE_FULL;
  rx_last_accept_cycle = cycle;
  rx_enabled = 1'b1;
  wait_cycles(2500);
  if (loop_updates_seen < 3) begin
    report_error("the loop has not moved before BIST");
  end
  loop_checks_on = 1'b0;
  loop_model_on = 1'b0;
  lane_checks_on = 1'b0;
  bist_session(1'b1, 20'h01001, cycles);
  $display("BIST program took %0d core cycles", cycle - start_cycle);
  if (cycle - start_cycle > 50000) begin
    report_error($sformatf("BIST program takes %0d core cycles", cycle - start_cycle));
  end

  // No frame starts from here on, so the loop stays in holdover with
  // LOOP_ENABLE still set and the word must keep its value
  loop_lock_lost();
  loop_lock_confirmed();
  loop_lock_return_expected();
  freq_word_before = freq_word;
  loop_model_on = 1'b1;
  loop_checks_on = 1'b1;

  // The datapath restarts empty and takes only new words
  report_step("traffic after BIST");
  rx_enabled = 1'b0;
  rx_sof_period = 0;
  wait_cycles(2);
  case_load("offset_064");
  checks_start();
  play(PACE_FULL);
  lanes_expect_complete(no_skew);
  latency_check(14, 4'b1111);

  report_step("second BIST session");
  bist_session(1'b0, 20'h09009, cycles);

  // Test-Logic-Reset by tms alone ends a run and closes the SIBs
  report_step("Test-Logic-Reset by tms");
  tap_reset_by_tms();
  tap_shift_ir(4'b1000, captured);
  ijtag_scan(2, 20'h3, 20'h0, "open both SIBs");
  bist_window = 1'b1;
  ijtag_scan(20, 20'h07007, 20'h09009, "set ENABLE and RUN");
  wait_cycles(40);
  if (rx_ready) begin
    report_error("rx_ready high with BIST enabled");
  end
  tap_reset_by_tms();
  wait_cycles(12);
  bist_window = 1'b0;
  if (!rx_ready) begin
    report_error("rx_ready low after Test-Logic-Reset by tms");
  end
  tap_shift_ir(4'b1000, captured);
  tap_shift_dr(20, 256'h35C3C, data_out);
  check_equal("2-bit path after Test-Logic-Reset", data_out[19:0], {18'h35C3C & 18'h3FFFF, 2'b00});
  apb_expect(REG_STATUS, 0, "STATUS after Test-Logic-Reset by tms");

  // Stops around the first read of M2
  // M2 starts 1,024 cycles into an egress run, and its first read is the
  // one stopped by a trst_n that falls 1,026 cycles after the update. That
  // read never reaches the macros, so its compare would see the 0 that the
  // last write of M1 left in the read port against an expected 1.
  report_step("runs stopped by trst_n");
  bist_stop_sweep(1'b0, 1022, 1030);
  // Every stop of an ingress run, from its update to its last cycle
  report_step("ingress runs stopped by trst_n");
  tap_reset_by_tms();
  watchdog_cycles = cycle + 1200000;
  bist_stop_sweep(1'b1, 0, 919);
  if (!rx_ready) begin
    report_error("rx_ready low after the stopped runs");
  end
  apb_expect(REG_STATUS, 0, "STATUS after the stopped runs");
endtask

// A core reset pulse that holds no rising edge of clk
// The synchronizer catches a pulse of any width (interface specification,
// Resets), and after it every register is back at its reset value: no block
// decoded before the reset may reach a counter. The pulse falls between 5
// and 470 ps after a rising edge and rises before the next one, in
// full-rate traffic in block lock with the loop off and every skew 0, and
// no word is offered after it. A 1027b block is decoded every eight cycles
// of full-rate traffic, so the trials start their pulses at eight
// consecutive cycles of the workload case, long after it has locked.
task automatic pulse_core_reset_between_edges(real fall_ns, real width_ns);
  @(posedge clk);
  #(fall_ns);
  rst_n = 1'b0;
  #(width_ns);
  rst_n = 1'b1;
endtask

task automatic test_short_reset();
  real         fall_ns [4] = '{0.005, 0.100, 0.030, 0.470};
  real         width_ns [4] = '{0.005, 0.500, 0.900, 0.400};
  logic [31:0] value;
  int          blocks_before;

  watchdog_cycles = cycle + 40000;
  power_on_reset();
  for (int trial = 0; trial < 8; trial++) begin
    report_step($sformatf("rst_n low for %0.3f ns from %0.3f ns after a rising edge of clk, in traffic",
                          width_ns[trial % 4], fall_ns[trial % 4]));
    case_load("workload");
    checks_start();
    rx_pace = PACE_FULL;
    rx_last_accept_cycle = cycle;
    rx_enabled = 1'b1;
    wait_cycles(2000 + trial);
    apb_read(REG_STATUS, value);
    if (!value[0]) begin
      report_error("no block lock before the short rst_n pulse");
    end
    pulse_core_reset_between_edges(fall_ns[trial % 4], width_ns[trial % 4]);
    rx_enabled = 1'b0;
    wait_cycles(30);
    wait_pclk(6);
    blocks_before = lane_blocks_total;
    apb_expect(REG_BLOCK_COUNT, 0, "BLOCK_COUNT after a short rst_n");
    apb_expect(REG_HEADER_ERROR_COUNT, 0, "HEADER_ERROR_COUNT after a short rst_n");
    apb_expect(REG_LOCK_LOSS_COUNT, 0, "LOCK_LOSS_COUNT after a short rst_n");
    apb_expect(REG_DECODE_ERROR_COUNT, 0, "DECODE_ERROR_COUNT after a short rst_n");
    apb_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after a short rst_n");
    for (int lane = 0; lane < 4; lane++) begin
      apb_expect(REG_PARITY_ERROR_COUNT0 + 4 * lane, 0, $sformatf("PARITY_ERROR_COUNT%0d after a short rst_n", lane));
    end
    apb_expect(REG_STATUS, 0, "STATUS after a short rst_n");
    if (lane_blocks_total != blocks_before) begin
      report_error("lanes still send after the short rst_n");
    end
    core_reset_checks_resume();
  end
  // The case then plays from a clean start and every counter follows it.
  // A presetn pulse between two clk edges in its traffic must leave the
  // core and its counters alone.
  fork
    run_case("offset_000", PACE_FULL);
    begin
      wait_cycles(300);
      @(posedge clk);
      #0.150;
      presetn = 1'b0;
      #0.600;
      presetn = 1'b1;
    end
  join
endtask
