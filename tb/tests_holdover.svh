// Holdover runs: losses of lock, relock and memory BIST with the loop enabled

// NOMINAL for frames of 2, 64 and 1,000 words at a word per cycle
localparam int NOMINAL_TWO_WORDS = 1021;
localparam int NOMINAL_64_WORDS = 32672;
localparam int NOMINAL_1000_WORDS = 510504;

task automatic stream_until(int words);
  while (rx_words_accepted < words) begin
    @(negedge clk);
  end
endtask

// Words of the loaded case that carry rx_sof
function automatic void case_frame_words(ref int words [$]);
  int word;

  words.delete();
  word = 0;
  for (int line = 0; line < rx_length; line++) begin
    if (rx_stream[line][128]) begin
      if (rx_stream[line][129]) begin
        words.push_back(word);
      end
      word++;
    end
  end
endfunction

// Loss of lock by a break
// The model holds from the accept of the word with the header that drops
// lock, which is the earliest cycle lock can fall, and a STATUS read must
// show it low. Once the lanes have drained, their next block comes after lock.
task automatic lock_loss_expect(int lost, string what);
  logic [31:0] value;
  int          word;
  int          reads;

  stream_until(block_word(lost - 15));
  lane_checks_on = 1'b0;
  word = block_word(lost);
  if (rx_words_accepted > word) begin
    report_error($sformatf("%s: word %0d with the header that drops lock has already passed", what, word));
  end
  loop_lock_loss_word = word;
  stream_until(word + 1);
  reads = 0;
  do begin
    apb_read(REG_STATUS, value);
    reads++;
  end while (value[0] && reads < 8);
  if (value != 0) begin
    report_error($sformatf("%s: STATUS reads 0x%08h %0d reads after the header word", what, value, reads));
  end
  loop_lock_confirmed();
  while (cycle - lane_last_any_cycle < 40) begin
    @(negedge clk);
  end
  lanes_mark();
  loop_lock_return_expected();
endtask

// Lock back. With long frames the loop must still be in holdover then, but
// short frames can bring a resume point before the read ends.
task automatic lock_return_expect(string what, bit holdover_expected);
  logic [31:0] value;
  int          reads;

  reads = 0;
  do begin
    apb_read(REG_STATUS, value);
    reads++;
  end while (!value[0] && reads < 80);
  if (value != 1) begin
    report_error($sformatf("%s: STATUS reads 0x%08h after %0d reads, expected BLOCK_LOCK", what, value, reads));
  end
  if (holdover_expected && !loop_holdover) begin
    report_error($sformatf("%s: holdover ended before the STATUS read showed lock", what));
  end
endtask

// FRAME_ERROR and FREQ_WORD keep their values in holdover, and FRAME_COUNT
// goes on counting
task automatic registers_in_holdover(string when);
  logic [31:0] value;
  int          frames;

  if (!loop_holdover) begin
    report_error($sformatf("registers read %s outside holdover", when));
  end
  apb_expect(REG_FRAME_ERROR, {{8{loop_frame_error[23]}}, loop_frame_error[23:0]}, $sformatf("FRAME_ERROR %s", when));
  apb_expect(REG_FREQ_WORD, freq_word, $sformatf("FREQ_WORD %s", when));
  frames = rx_frames_accepted;
  apb_read(REG_FRAME_COUNT, value);
  if (value < frames || value > rx_frames_accepted) begin
    report_error($sformatf("FRAME_COUNT reads %0d %s, %0d to %0d frames accepted", value, when, frames, rx_frames_accepted));
  end
endtask

// The resume point must be the given frame start, and the ports must agree
task automatic resume_expect(int resumes_before, int frame_word, string what);
  stream_until(frame_word + 1);
  wait_cycles(2);
  if (loop_resumes != resumes_before + 1) begin
    report_error($sformatf("%s: %0d resume points by word %0d, expected 1", what, loop_resumes - resumes_before, frame_word));
  end
  check_equal($sformatf("%s: word of the resume point", what), loop_resume_word, frame_word);
  check_equal($sformatf("%s: frame of the resume point by the ports", what), loop_resume_frame, resume_frame_from_ports());
endtask

// The first update after a resume point, and the frame error behind it
task automatic first_update_expect(string what);
  int updates;

  updates = loop_updates_seen;
  while (loop_updates_seen == updates && rx_enabled) begin
    @(negedge clk);
  end
  if (loop_updates_seen == updates) begin
    report_error($sformatf("%s: no frequency update", what));
  end
  $display("%s: first frame error after the resume point %0d/256, freq_word 0x%08h at word %0d", what, loop_frame_error,
           freq_word, rx_words_accepted);
  apb_expect(REG_FRAME_ERROR, {{8{loop_frame_error[23]}}, loop_frame_error[23:0]}, $sformatf("FRAME_ERROR %s", what));
  apb_expect(REG_FREQ_WORD, loop_word[31:0], $sformatf("FREQ_WORD %s", what));
endtask

// LOOP_ENABLE written in holdover, where the cycle the core takes it in
// must not matter
task automatic loop_enable_in_holdover(bit on);
  int resumes;

  resumes = loop_resumes;
  if (!loop_holdover) begin
    report_error("LOOP_ENABLE written outside holdover");
  end
  apb_write(REG_CTRL, {31'h0, on});
  loop_model_on = on;
  if (!loop_holdover || loop_resumes != resumes) begin
    report_error("holdover ended while LOOP_ENABLE was written");
  end
endtask

task automatic loop_nominal_in_holdover(int nominal);
  if (!loop_lock_out) begin
    report_error("NOMINAL written outside a lock-out");
  end
  apb_write(REG_NOMINAL, nominal);
  loop_nominal = nominal;
  if (!loop_lock_out) begin
    report_error("lock returned while NOMINAL was written");
  end
endtask

task automatic plan_expect(bit holds, string what);
  if (!holds) begin
    report_error($sformatf("the case does not fit the plan: %s", what));
  end
endtask

// Real OPU3 frame spacing
// The gapped case at line rate has a frame start every 950 or 952 words,
// about 3,225 cycles. Lock comes from reset after the second frame start,
// so the third is the resume point. One loss of lock spans the fifth frame
// start and one begins and ends within the seventh frame. The loop takes
// the frames that end at the fourth, seventh, ninth and tenth frame starts.
task automatic test_holdover();
  int frame_word [$];
  int lost_across;
  int lost_within;

  watchdog_cycles = 36000;
  power_on_reset();
  report_step("lock from reset at line rate");
  case_load("gapped");
  case_frame_words(frame_word);
  plan_expect(frame_word.size() == 10, "ten frames");
  breaks_start();
  lost_across = break_plan(frame_word[4] - 400);
  lost_within = break_plan(frame_word[6] + 120);
  plan_expect(block_word(lost_across) < frame_word[4] - 100 && relock_word(lost_across) > frame_word[4] + 20,
              "first loss across the fifth frame start");
  plan_expect(block_end_word(lost_across + 65) < frame_word[5] - 40, "lanes back before the sixth frame start");
  plan_expect(block_word(lost_within) > frame_word[6] + 100 && block_end_word(lost_within + 65) < frame_word[7] - 40,
              "second loss within the seventh frame");
  loop_configure(NOMINAL_RESET, 1, 12, FREQ_CENTER_RESET);
  loop_enable(1'b1);
  checks_start();
  rx_pace = PACE_FILE;
  rx_last_accept_cycle = cycle;
  rx_enabled = 1'b1;
  resume_expect(0, frame_word[2], "lock from reset");
  first_update_expect("lock from reset");

  report_step("loss of lock across a frame start");
  lock_loss_expect(lost_across, "loss across a frame start");
  registers_in_holdover("after the loss of lock");
  report_step("LOOP_ENABLE cleared and set in holdover");
  loop_enable_in_holdover(1'b0);
  lock_return_expect("relock across a frame start", 1'b1);
  loop_enable_in_holdover(1'b1);
  registers_in_holdover("after the return of lock");
  resume_expect(1, frame_word[5], "relock across a frame start");
  first_update_expect("relock across a frame start");

  report_step("loss and return of lock within one frame");
  lock_loss_expect(lost_within, "loss within a frame");
  lock_return_expect("relock within a frame", 1'b1);
  registers_in_holdover("after a relock within a frame");
  resume_expect(2, frame_word[7], "relock within a frame");
  first_update_expect("relock within a frame");

  report_step("end of the case");
  while (!rx_finished()) begin
    @(negedge clk);
  end
  rx_enabled = 1'b0;
  lanes_drain();
  check_equal("frequency updates", loop_updates_seen, 4);
  check_equal("frames taken by the loop", loop_frames, 4);
  check_equal("frame starts in holdover", loop_held_frames, 6);
  apb_expect(REG_LOCK_LOSS_COUNT, 2, "LOCK_LOSS_COUNT");
  apb_expect(REG_HEADER_ERROR_COUNT, 32, "HEADER_ERROR_COUNT");
  apb_expect(REG_FRAME_COUNT, rx_frames_accepted, "FRAME_COUNT");
  apb_expect(REG_STATUS, 1, "STATUS at the end");
endtask

// Relocks at a word per cycle
// Frames two cycles apart run through the lock from reset and through a
// relock after a loss in traffic. With NOMINAL set for frames of 1,000
// words, lock is then lost and regained twice within one longer frame, and
// the frame start right after the second return, before any lane has sent,
// must not end holdover. Last, the loop is disabled at a resume point and
// enabled again in the middle of a frame, with the stream stopped, so that
// frame is taken from the enable on.
task automatic test_relock();
  int lost [5];
  int two_end;
  int two_start;
  int two_stop;
  int frame_a;
  int frame_b;
  int frame_c;
  int frame_d;
  int frame_e;
  int frame_f;
  int frame_g;
  int frame_h;
  int frame_i;
  int stall_word;
  int last_word;
  int resumes;
  int silent;

  watchdog_cycles = 30000;
  power_on_reset();
  report_step("frames two cycles apart from reset");
  case_load("workload");
  breaks_start();

  // Plan
  two_end = int'(row_map[0][51:28]) + 300;
  lost[0] = break_plan(two_end + 100);
  two_start = (block_word(lost[0]) + 300) & ~1;
  two_stop = block_end_word(lost[0] + 65) + 200;
  plan_expect(two_start + 100 < relock_word(lost[0]), "frames two cycles apart from inside the lock-out");
  lost[1] = break_plan(two_stop + 300);
  frame_a = block_end_word(lost[1] + 65) + 200;
  frame_b = frame_a + 1000;
  lost[2] = break_plan(frame_b + 300);
  lost[3] = break_plan(block_end_word(lost[2] + 65) + 100);
  frame_c = block_end_word(lost[3] + 64) + 3;
  plan_expect(frame_c + 4 < block_end_word(lost[3] + 65), "frame start before the first block after lock");
  frame_d = frame_c + 1000;
  frame_e = frame_d + 1000;
  lost[4] = break_plan(frame_e + 300);
  frame_f = block_end_word(lost[4] + 65) + 200;
  frame_g = frame_f + 1000;
  stall_word = frame_g + 300;
  frame_h = frame_g + 1000;
  frame_i = frame_h + 1000;
  last_word = frame_i + 100;
  plan_expect(last_word < break_words, "stream long enough");
  for (int word = 0; word < two_end; word += 2) begin
    rx_sof_words.push_back(word);
  end
  for (int word = two_start; word < two_stop; word += 2) begin
    rx_sof_words.push_back(word);
  end
  rx_sof_words.push_back(frame_a);
  rx_sof_words.push_back(frame_b);
  rx_sof_words.push_back(frame_c);
  rx_sof_words.push_back(frame_d);
  rx_sof_words.push_back(frame_e);
  rx_sof_words.push_back(frame_f);
  rx_sof_words.push_back(frame_g);
  rx_sof_words.push_back(frame_h);
  rx_sof_words.push_back(frame_i);

  loop_configure(NOMINAL_TWO_WORDS, 1, 12, FREQ_CENTER_RESET);
  loop_enable(1'b1);
  checks_start();
  rx_pace = PACE_FULL;
  rx_last_accept_cycle = cycle;
  rx_enabled = 1'b1;
  stream_until(two_end + 10);
  reset_resume_expect("frames two cycles apart from reset");
  apb_expect(REG_FRAME_ERROR, {{8{loop_frame_error[23]}}, loop_frame_error[23:0]}, "FRAME_ERROR of the last short frame");

  report_step("frames two cycles apart around a relock");
  resumes = loop_resumes;
  lock_loss_expect(lost[0], "loss before short frames");
  lock_return_expect("relock in short frames", 1'b0);
  stream_until(two_stop + 10);
  check_equal("resume points around the relock", loop_resumes, resumes + 1);
  check_equal("frame of the resume point by the ports", loop_resume_frame, resume_frame_from_ports());
  $display("relock in short frames: resume point at word %0d, frame %0d", loop_resume_word, loop_resume_frame);
  apb_expect(REG_FRAME_ERROR, {{8{loop_frame_error[23]}}, loop_frame_error[23:0]}, "FRAME_ERROR after the relock");

  report_step("two losses of lock within one frame");
  lock_loss_expect(lost[1], "loss before long frames");
  loop_nominal_in_holdover(NOMINAL_1000_WORDS);
  lock_return_expect("relock before long frames", 1'b1);
  resume_expect(resumes + 1, frame_a, "relock before long frames");
  first_update_expect("relock before long frames");
  lock_loss_expect(lost[2], "first loss within a frame");
  lock_return_expect("first relock within a frame", 1'b1);
  stream_until(block_end_word(lost[2] + 65) + 40);
  for (int lane = 0; lane < 4; lane++) begin
    if (lane_first_after[lane] < 0) begin
      report_error($sformatf("lane %0d sends nothing after the first relock within a frame", lane));
    end
  end
  lock_loss_expect(lost[3], "second loss within a frame");
  rx_word_limit = frame_c;
  stream_until(frame_c);
  wait_cycles(20);
  lock_return_expect("second relock within a frame", 1'b1);
  silent = 1;
  for (int lane = 0; lane < 4; lane++) begin
    silent &= lane_first_after[lane] < 0;
  end
  if (!silent) begin
    report_error("a lane sent before the frame start that follows the second relock");
  end
  rx_word_limit = 0;
  resume_expect(resumes + 2, frame_d, "second relock within a frame");
  first_update_expect("second relock within a frame");

  report_step("LOOP_ENABLE cleared in holdover and set after the resume point");
  lock_loss_expect(lost[4], "loss with the loop to be disabled");
  loop_enable_in_holdover(1'b0);
  registers_in_holdover("with the loop disabled");
  lock_return_expect("relock with the loop disabled", 1'b1);
  resume_expect(resumes + 3, frame_f, "relock with the loop disabled");
  rx_word_limit = stall_word;
  stream_until(stall_word);
  rx_enabled = 1'b0;
  while (cycle - lane_last_any_cycle < 40) begin
    @(negedge clk);
  end
  if (loop_holdover) begin
    report_error("holdover goes on after a resume point with the loop disabled");
  end
  loop_enable(1'b1);
  rx_word_limit = 0;
  rx_last_accept_cycle = cycle;
  rx_enabled = 1'b1;
  first_update_expect("loop enabled in the middle of a frame");
  rx_word_limit = last_word;
  stream_until(last_word);
  rx_enabled = 1'b0;
  rx_word_limit = 0;
  lanes_drain();

  check_equal("frequency updates against frames taken", loop_updates_seen, loop_frames);
  apb_expect(REG_LOCK_LOSS_COUNT, 5, "LOCK_LOSS_COUNT");
  apb_expect(REG_HEADER_ERROR_COUNT, 80, "HEADER_ERROR_COUNT");
  apb_expect(REG_FRAME_COUNT, rx_frames_accepted, "FRAME_COUNT");
  apb_expect(REG_FRAME_ERROR, {{8{loop_frame_error[23]}}, loop_frame_error[23:0]}, "FRAME_ERROR at the end");
  apb_expect(REG_STATUS, 1, "STATUS at the end");
endtask

// Resume point after lane 2, which sends its first block only when 193
// blocks have been written to it
task automatic skewed_resume_expect(int lane, int resumes, string what);
  int others;
  int frames_between;

  others = 0;
  for (int other = 0; other < 4; other++) begin
    if (other != lane && lane_first_after[other] > others) begin
      others = lane_first_after[other];
    end
  end
  frames_between = 0;
  for (int frame = 0; frame < rx_frames_accepted; frame++) begin
    frames_between += rx_frame_cycle[frame] > others && rx_frame_cycle[frame] <= lane_first_after[lane];
  end
  $display("%s: lane %0d sends %0d cycles after the other lanes, %0d frame starts between, resume point at word %0d", what,
           lane, lane_first_after[lane] - others, frames_between, loop_resume_word);
  if (lane_first_after[lane] - others < 200 || frames_between < 3) begin
    report_error($sformatf("%s: the skewed lane does not hold the resume point back", what));
  end
  check_equal($sformatf("%s: resume points", what), loop_resumes, resumes);
  check_equal($sformatf("%s: frame of the resume point by the ports", what), loop_resume_frame, resume_frame_from_ports());
endtask

// Frames of 64 words are shorter than two register reads, so the stream
// stops after the frame start that ends the first frame
task automatic first_update_stalled(string what);
  rx_word_limit = loop_resume_word + 65;
  first_update_expect(what);
  rx_word_limit = 0;
endtask

// Memory BIST with lane 2 at skew 192
// Frames are 64 words apart. BIST empties the egress buffers, so after it
// lane 2 starts several hundred cycles after the other lanes, as it does
// after reset, and the resume point waits for it both times.
task automatic test_bist_holdover();
  int skew [4];
  int cycles;

  watchdog_cycles = 50000;
  power_on_reset();
  report_step("lane 2 at skew 192 from reset");
  skew = '{0, 0, 192, 0};
  skews_write(skew);
  case_load("workload");
  loop_configure(NOMINAL_64_WORDS, 1, 12, FREQ_CENTER_RESET);
  loop_enable(1'b1);
  rx_sof_period = 64;
  checks_start();
  rx_pace = PACE_FULL;
  rx_last_accept_cycle = cycle;
  rx_enabled = 1'b1;
  while (loop_resumes == 0 && rx_words_accepted < 4000) begin
    @(negedge clk);
  end
  skewed_resume_expect(2, 1, "skew 192 from reset");
  first_update_stalled("skew 192 from reset");

  // Stop in the middle of a frame
  rx_word_limit = (rx_words_accepted / 64 + 8) * 64 + 32;
  stream_until(rx_word_limit);
  rx_enabled = 1'b0;
  rx_word_limit = 0;
  while (cycle - lane_last_any_cycle < 40) begin
    @(negedge clk);
  end
  if (lane_seen[0] - lane_seen[2] < 190 || lane_seen[0] - lane_seen[2] > 194) begin
    report_error($sformatf("lane 2 holds back %0d blocks against lane 0, expected 192", lane_seen[0] - lane_seen[2]));
  end

  report_step("memory BIST");
  tap_move(1'b0);
  loop_lock_lost();
  bist_session(1'b1, 20'h01001, cycles);
  lanes_mark();
  loop_lock_return_expected();
  apb_expect(REG_STATUS, 0, "STATUS after BIST");
  registers_in_holdover("after BIST");
  skews_expect(skew, "after BIST");

  report_step("first frames after BIST");
  case_load("workload");
  rx_sof_period = 64;
  checks_start();
  rx_last_accept_cycle = cycle;
  rx_enabled = 1'b1;
  while (loop_resumes == 1 && rx_words_accepted < 4000) begin
    @(negedge clk);
  end
  skewed_resume_expect(2, 2, "skew 192 after BIST");
  first_update_stalled("skew 192 after BIST");
  rx_word_limit = rx_words_accepted + 640;
  stream_until(rx_word_limit);
  rx_enabled = 1'b0;
  rx_word_limit = 0;
  rx_sof_period = 0;
  lanes_drain();
  if (lane_seen[0] - lane_seen[2] < 190 || lane_seen[0] - lane_seen[2] > 194) begin
    report_error($sformatf("lane 2 holds back %0d blocks against lane 0 after BIST, expected 192", lane_seen[0] - lane_seen[2]));
  end
  apb_expect(REG_STATUS, 1, "STATUS at the end");
endtask
