// Traffic runs

// Power-on reset of all three domains
// The design may start from any state, so nothing at its outputs is judged
// until rx_ready has come up from a reset that every synchronizer has seen.
task automatic power_on_reset();
  rst_n = 1'b0;
  presetn = 1'b0;
  trst_n = 1'b0;
  tms = 1'b1;
  #80.0;
  rst_n = 1'b1;
  #3.3;
  presetn = 1'b1;
  #2.9;
  trst_n = 1'b1;
  ready_checks_on = 1'b1;
  wait_cycles(12);
  if (!rx_ready) begin
    report_error("rx_ready still low 12 cycles after reset");
  end
  if (freq_word !== 32'h0 || freq_update) begin
    report_error($sformatf("freq_word is 0x%08h after reset", freq_word));
  end
  loop_restart();
  lanes_mark();
  freq_word_before = freq_word;
  loop_checks_on = 1'b1;
  tap_checks_on = 1'b1;
  lane_hold_checks_on = 1'b1;
endtask

int no_skew [4] = '{0, 0, 0, 0};

// Loop settings, written while the loop is disabled
task automatic loop_configure(int nominal, int filter_shift, int gain_shift, logic [31:0] center);
  apb_write(REG_NOMINAL, nominal);
  apb_write(REG_LOOP, (gain_shift << 8) | filter_shift);
  apb_write(REG_FREQ_CENTER, center);
  loop_nominal = nominal;
  loop_filter_shift = filter_shift;
  loop_gain_shift = gain_shift;
  loop_center = center;
endtask

// The loop must be switched while no lane sends and no frame starts, because
// the core takes CTRL a few cycles before the APB write ends.
task automatic loop_enable(bit on);
  if (rx_enabled || cycle - lane_last_any_cycle < 40) begin
    report_error("loop switched while traffic is running");
  end
  apb_write(REG_CTRL, {31'h0, on});
  loop_model_on = on;
endtask

// Core reset with the checkers that it disturbs paused
task automatic core_reset(int cycles);
  loop_checks_on = 1'b0;
  loop_model_on = 1'b0;
  rx_enabled = 1'b0;
  pulse_core_reset(cycles);
  wait_cycles(8);
  wait_pclk(6);
  loop_restart();
  lanes_restart();
  lanes_mark();
  rx_rewind();
  if (freq_word !== 32'h0) begin
    report_error($sformatf("freq_word is 0x%08h after the core reset", freq_word));
  end
  freq_word_before = freq_word;
  loop_checks_on = 1'b1;
endtask

// Offer the loaded case and wait until every lane has been quiet for a while
task automatic play(pace_t pace);
  rx_pace = pace;
  rx_last_accept_cycle = cycle;
  rx_enabled = 1'b1;
  @(negedge clk);
  while (!rx_finished()) begin
    @(negedge clk);
    if (rx_valid && cycle - rx_last_accept_cycle > 3000) begin
      report_error($sformatf("%s: no word accepted for 3000 cycles at line %0d", case_name, rx_next));
      break;
    end
  end
  rx_enabled = 1'b0;
  lanes_drain();
endtask

task automatic lanes_drain();
  @(negedge clk);
  while (cycle - lane_last_any_cycle < 64 || cycle - rx_last_accept_cycle < 64) begin
    @(negedge clk);
  end
endtask

task automatic counters_expect();
  apb_expect(REG_BLOCK_COUNT, case_meta[META_ROWS], "BLOCK_COUNT");
  apb_expect(REG_HEADER_ERROR_COUNT, case_meta[META_HEADER_ERRORS], "HEADER_ERROR_COUNT");
  apb_expect(REG_LOCK_LOSS_COUNT, case_meta[META_LOCK_LOSSES], "LOCK_LOSS_COUNT");
  apb_expect(REG_DECODE_ERROR_COUNT, case_meta[META_DECODE_ERRORS], "DECODE_ERROR_COUNT");
  apb_expect(REG_FRAME_COUNT, rx_frames_accepted, "FRAME_COUNT");
  for (int lane = 0; lane < 4; lane++) begin
    apb_expect(REG_PARITY_ERROR_COUNT0 + 4 * lane, 0, $sformatf("PARITY_ERROR_COUNT%0d", lane));
  end
endtask

task automatic checks_start();
  lanes_restart();
  lane_checks_on = 1'b1;
endtask

// Resume point by the ports alone: the first frame start after every lane
// has sent a block since lanes_mark, or -1
function automatic int resume_frame_from_ports();
  int delivered;

  delivered = 0;
  for (int lane = 0; lane < 4; lane++) begin
    if (lane_first_after[lane] < 0) begin
      return -1;
    end
    if (lane_first_after[lane] > delivered) begin
      delivered = lane_first_after[lane];
    end
  end
  for (int frame = 0; frame < rx_frames_accepted && frame < RX_DEPTH; frame++) begin
    if (rx_frame_cycle[frame] > delivered) begin
      return frame;
    end
  end
  return -1;
endfunction

// The loop must leave holdover after reset at that frame and take every
// frame after it
task automatic reset_resume_expect(string what);
  int resume;

  resume = resume_frame_from_ports();
  $display("%s: resume point at frame %0d of %0d (word %0d)", what, resume, rx_frames_accepted, loop_resume_word);
  if (resume < 0) begin
    report_error($sformatf("%s: no frame start after every lane had sent", what));
  end
  check_equal($sformatf("%s: frame of the resume point", what), loop_resume_frame, resume);
  check_equal($sformatf("%s: frames not taken", what), loop_held_frames, resume + 1);
endtask

// A whole case at a chosen pace, checked block by block, by latency and by counters
task automatic run_case(string name, pace_t pace);
  report_step(name);
  case_load(name);
  checks_start();
  play(pace);
  lanes_expect_complete(no_skew);
  latency_check(14, 4'b1111);
  counters_expect();
endtask

// Sustained full rate
// The deframer offers a word in every cycle. Frames of 952 words are marked
// so that the loop runs as in service, at close to the nominal count.
task automatic test_workload();
  int start_cycle;
  int start_words;
  int window_cycles;
  int window_words;

  watchdog_cycles = 24000;
  power_on_reset();
  report_step("workload");
  case_load("workload");
  loop_configure(NOMINAL_RESET, 4, 12, FREQ_CENTER_RESET);
  loop_enable(1'b1);
  rx_sof_period = 952;
  checks_start();
  rx_pace = PACE_FILE;
  rx_last_accept_cycle = cycle;
  rx_enabled = 1'b1;

  // Steady-state window
  while (rx_next < case_meta[META_STEADY_LINE]) begin
    @(negedge clk);
  end
  start_cycle = cycle;
  start_words = rx_words_accepted;
  wait_cycles(12000);
  window_cycles = cycle - start_cycle;
  window_words = rx_words_accepted - start_words;
  $display("FIGURE payload_words %0d", window_words);
  $display("FIGURE payload_cycles %0d", window_cycles);
  if (window_words != window_cycles) begin
    report_error($sformatf("%0d words accepted in %0d cycles of full-rate offer", window_words, window_cycles));
  end

  play(PACE_FILE);
  lanes_expect_complete(no_skew);
  latency_check(14, 4'b1111);
  counters_expect();
  $display("largest block latency %0d cycles", latency_max);
  reset_resume_expect("workload");
  if (loop_updates_seen != rx_frames_accepted - resume_frame_from_ports() - 1) begin
    report_error($sformatf("%0d frequency updates for %0d frames, %0d of them before the loop resumed", loop_updates_seen,
                           rx_frames_accepted, resume_frame_from_ports() + 1));
  end
endtask

// Registers that must follow the loop, read in the middle of each frame
bit frame_watch_on = 1'b0;
int frame_reads = 0;

task automatic frame_registers_watch();
  int          frames;
  int          updates;
  logic [31:0] value;

  frames = loop_frames;
  while (frame_watch_on) begin
    @(negedge clk);
    if (loop_frames != frames && loop_updates_seen == loop_frames) begin
      frames = loop_frames;
      updates = loop_updates_seen;
      apb_read(REG_FRAME_ERROR, value);
      if (loop_frames == frames) begin
        check_equal("FRAME_ERROR", value, {{8{loop_frame_error[23]}}, loop_frame_error[23:0]});
        frame_reads++;
      end
      apb_read(REG_FRAME_COUNT, value);
      if (loop_frames == frames) begin
        check_equal("FRAME_COUNT", value, rx_frames_accepted);
      end
      apb_read(REG_FREQ_WORD, value);
      if (loop_updates_seen == updates) begin
        check_equal("FREQ_WORD", value, freq_word);
      end
    end
  end
endtask

// Line-rate traffic with the loop checked cycle by cycle
task automatic test_gapped();
  logic [31:0] settled [64];
  int          settled_count;
  longint      mean;
  longint      expected;
  int          frame_words;
  int          nominal;

  watchdog_cycles = 52000;
  power_on_reset();
  report_step("gapped");
  case_load("gapped");
  loop_configure(NOMINAL_RESET, 1, 15, FREQ_CENTER_RESET);
  loop_enable(1'b1);
  checks_start();
  frame_watch_on = 1'b1;
  fork
    frame_registers_watch();
  join_none
  play(PACE_FILE);
  frame_watch_on = 1'b0;
  lanes_expect_complete(no_skew);
  latency_check(14, 4'b1111);
  counters_expect();
  reset_resume_expect("gapped");
  check_equal("frames seen by the loop", loop_frames, case_meta[META_FRAMES] - resume_frame_from_ports() - 1);
  check_equal("frequency updates", loop_updates_seen, case_meta[META_FRAMES] - resume_frame_from_ports() - 1);
  $display("FRAME_ERROR read and compared in %0d of %0d frames", frame_reads, loop_frames);
  if (frame_reads < loop_frames - 1) begin
    report_error("FRAME_ERROR was not read in every frame");
  end
  loop_enable(1'b0);

  // Rate offset
  // Frames of 119 words carry 119 x 128 x 16 / 1027 = 237.30 66b blocks, so a
  // NOMINAL of 1000/256 blocks less looks like a client 1.7% fast. The word
  // must settle near FREQ_CENTER + 1000 x 2^GAIN_SHIFT / 256.
  report_step("rate offset");
  core_reset(4);
  case_load("workload");
  frame_words = 119;
  nominal = (frame_words * 128 * 16 * 256) / 1027 - 1000;
  loop_configure(nominal, 2, 8, FREQ_CENTER_RESET);
  loop_enable(1'b1);
  checks_start();
  rx_sof_period = frame_words;
  rx_word_limit = 56 * frame_words;
  settled_count = 0;
  fork
    play(PACE_FULL);
    while (rx_enabled || !rx_finished()) begin
      @(negedge clk);
      if (freq_update && settled_count < 64) begin
        settled[settled_count] = freq_word;
        settled_count++;
      end
    end
  join
  rx_word_limit = 0;
  rx_sof_period = 0;
  expected = longint'(FREQ_CENTER_RESET) + (longint'(frame_words) * 128 * 16 * 256 * 1000 / 1027 - longint'(nominal) * 1000) / 1000;
  mean = 0;
  for (int i = settled_count - 16; i < settled_count; i++) begin
    mean += settled[i];
    if (settled[i] > expected + 1500 || settled[i] + 1500 < expected) begin
      report_error($sformatf("frequency word 0x%08h of update %0d is far from 0x%08h", settled[i], i, expected));
    end
  end
  mean = mean / 16;
  $display("rate offset: %0d updates, mean of the last 16 words 0x%08h, expected 0x%08h", settled_count, mean, expected);
  if (settled_count < 40 || mean > expected + 400 || mean + 400 < expected) begin
    report_error($sformatf("frequency word does not settle: mean 0x%08h, expected 0x%08h", mean, expected));
  end
endtask

// Seven start offsets, every marker position, then markers that meet a data
// block on lane 0 in one pair, each from a core reset
task automatic test_offsets();
  string names [9] = '{"offset_000", "offset_001", "offset_002", "offset_063", "offset_064", "offset_126", "offset_127",
                       "markers", "collide"};

  watchdog_cycles = 30000;
  power_on_reset();
  foreach (names[i]) begin
    if (i > 0) begin
      core_reset(3 + i);
    end
    run_case(names[i], PACE_FILE);
  end
  $display("largest block latency %0d cycles", latency_max);
endtask

// Port latency
// Isolated blocks after idle, with a frame start on every second word, so
// that each frame error is the lane count of two cycles less NOMINAL. With
// FILTER_SHIFT 0 and GAIN_SHIFT 8 the frequency word is FREQ_CENTER plus
// that error, and a phase accumulator that took its count a cycle early or
// late shows. Frames of one word would trip the loop's own assertion on
// frame spacing.
task automatic test_latency();
  int parity_seen [2];
  int word;

  watchdog_cycles = 9000;
  power_on_reset();
  report_step("isolated");
  case_load("isolated");
  loop_configure(512, 0, 8, FREQ_CENTER_RESET);
  loop_enable(1'b1);
  rx_sof_period = 2;
  checks_start();
  play(PACE_FILE);
  rx_sof_period = 0;
  lanes_expect_complete(no_skew);
  latency_check(14, 4'b1111);
  counters_expect();
  reset_resume_expect("isolated");
  check_equal("frames seen by the loop", loop_frames, (case_meta[META_WORDS] + 1) / 2 - resume_frame_from_ports() - 1);
  check_equal("frequency updates", loop_updates_seen, (case_meta[META_WORDS] + 1) / 2 - resume_frame_from_ports() - 1);

  // Both parities of the completing word after idle
  parity_seen = '{0, 0};
  for (int row = 17; row < row_count; row++) begin
    word = int'(row_map[row][51:28]);
    parity_seen[rx_accept_cycle[word] % 2]++;
  end
  $display("isolated blocks completed at even cycles %0d, odd cycles %0d", parity_seen[0], parity_seen[1]);
  if (parity_seen[0] < 10 || parity_seen[1] < 10) begin
    report_error("isolated blocks do not cover both cycle parities");
  end

  // Saturation of the frequency word at both ends and of the frame error
  report_step("frequency word saturation");
  core_reset(5);
  loop_configure(256, 0, 8, 32'hFFFFFF00);
  loop_enable(1'b1);
  rx_sof_period = 2;
  run_case("offset_001", PACE_FULL);
  core_reset(6);
  loop_configure(24'hFFFFFF, 0, 8, 32'h00000100);
  loop_enable(1'b1);
  run_case("offset_000", PACE_FULL);
  rx_sof_period = 0;
  $display("frequency word at 0xFFFFFFFF %0d times, at 0 %0d times", loop_top_words, loop_bottom_words);
  if (loop_top_words == 0 || loop_bottom_words == 0) begin
    report_error("the frequency word did not saturate at both ends");
  end
  $display("largest block latency %0d cycles", latency_max);
endtask

// Lane skew
// Block k+S of a skew-0 lane and block k of a lane with skew S leave within a
// few cycles of each other, because blocks of one index are written to the
// four lanes within two cycles.
task automatic skew_expect(int lane, int reference, int skew, int first_cycle, int last_cycle);
  int difference;
  int checked;

  checked = 0;
  for (int index = 0; index + skew < lane_seen[reference] && index < lane_seen[lane]; index++) begin
    if (lane_cycle[lane][index] >= first_cycle && lane_cycle[lane][index] <= last_cycle) begin
      difference = lane_cycle[lane][index] - lane_cycle[reference][index + skew];
      checked++;
      if (difference < -4 || difference > 4) begin
        report_error($sformatf("lane %0d block %0d left %0d cycles from lane %0d block %0d, skew %0d", lane, index,
                               difference, reference, index + skew, skew));
        break;
      end
    end
  end
  if (checked < 100) begin
    report_error($sformatf("only %0d blocks of lane %0d checked against skew %0d", checked, lane, skew));
  end
endtask

task automatic test_skew();
  int skew [4];
  int change_cycle;
  int end_cycle;

  watchdog_cycles = 14000;
  power_on_reset();
  report_step("skew 0 and 192");
  case_load("workload");
  skew = '{0, 192, 0, 192};
  for (int lane = 0; lane < 4; lane++) begin
    apb_write(REG_LANE_SKEW0 + 4 * lane, skew[lane]);
  end
  checks_start();
  rx_pace = PACE_FULL;
  rx_last_accept_cycle = cycle;
  rx_enabled = 1'b1;
  wait_cycles(3000);

  report_step("skew change");
  apb_write(REG_LANE_SKEW0 + 4, 0);
  apb_write(REG_LANE_SKEW0 + 8, 192);
  change_cycle = cycle;
  skew_expect(1, 0, 192, 0, change_cycle - 200);
  skew_expect(3, 0, 192, 0, change_cycle);
  latency_check(14, 4'b0101);
  wait_cycles(3000);
  rx_word_limit = rx_words_offered;
  play(PACE_FULL);
  rx_word_limit = 0;
  end_cycle = lane_last_any_cycle;
  skew_expect(2, 0, 192, change_cycle + 900, end_cycle - 200);
  skew_expect(3, 0, 192, change_cycle, end_cycle - 200);
  for (int lane = 0; lane < 4; lane++) begin
    if (lane_seen[lane] < 1000) begin
      report_error($sformatf("lane %0d sent only %0d blocks", lane, lane_seen[lane]));
    end
  end

  // What the skews hold back
  // Lanes 0 and 1 have sent what they received, and lanes 2 and 3 keep
  // exactly 192 blocks each, which a skew of 0 then releases.
  if (lane_seen[2] + 192 > lane_length[2] || lane_seen[0] - lane_seen[2] < 190 || lane_seen[0] - lane_seen[2] > 194) begin
    report_error($sformatf("lane 2 holds back %0d blocks against lane 0, expected 192", lane_seen[0] - lane_seen[2]));
  end
  if (lane_seen[1] - lane_seen[3] < 190 || lane_seen[1] - lane_seen[3] > 194) begin
    report_error($sformatf("lane 3 holds back %0d blocks against lane 1, expected 192", lane_seen[1] - lane_seen[3]));
  end
  report_step("skew release");
  skew[2] = lane_seen[2];
  skew[3] = lane_seen[3];
  apb_write(REG_LANE_SKEW0 + 8, 0);
  apb_write(REG_LANE_SKEW0 + 12, 0);
  wait_cycles(300);
  check_equal("lane 2 blocks released", lane_seen[2] - skew[2], 192);
  check_equal("lane 3 blocks released", lane_seen[3] - skew[3], 192);
endtask

// Loss and regain of block lock
bit lock_watch_on = 1'b0;
int lock_high_reads = 0;
int lock_low_after_high = 0;

task automatic lock_watch();
  logic [31:0] value;

  while (lock_watch_on) begin
    apb_read(REG_STATUS, value);
    if (value[0]) begin
      lock_high_reads++;
    end else if (lock_high_reads > 0) begin
      lock_low_after_high++;
    end
    if (value[31:2] != 0 || value[1]) begin
      report_error($sformatf("STATUS reads 0x%08h in traffic", value));
    end
  end
endtask

task automatic test_lock();
  logic [31:0] value;

  watchdog_cycles = 9000;
  power_on_reset();
  apb_expect(REG_STATUS, 0, "STATUS before traffic");
  report_step("badhdr");
  case_load("badhdr");
  checks_start();
  lock_watch_on = 1'b1;
  fork
    lock_watch();
  join_none
  play(PACE_FILE);
  lock_watch_on = 1'b0;
  wait_pclk(20);
  lanes_expect_complete(no_skew);
  latency_check(14, 4'b1111);
  counters_expect();
  $display("STATUS read %0d times with BLOCK_LOCK, %0d times without it after lock", lock_high_reads, lock_low_after_high);
  if (lock_high_reads == 0 || lock_low_after_high == 0) begin
    report_error("BLOCK_LOCK was not seen to fall and rise");
  end
  apb_expect(REG_STATUS, 1, "STATUS after regaining lock");

  // Clear of the error counters alone
  report_step("counter clear");
  apb_write(REG_COUNTER_CLEAR, 32'h0000000E);
  apb_expect(REG_HEADER_ERROR_COUNT, 0, "HEADER_ERROR_COUNT after its clear");
  apb_expect(REG_LOCK_LOSS_COUNT, 0, "LOCK_LOSS_COUNT after its clear");
  apb_expect(REG_DECODE_ERROR_COUNT, 0, "DECODE_ERROR_COUNT after its clear");
  apb_expect(REG_BLOCK_COUNT, case_meta[META_ROWS], "BLOCK_COUNT after the clear of other counters");
  apb_expect(REG_COUNTER_CLEAR, 0, "COUNTER_CLEAR");
endtask
