// Clock-recovery loop rebuilt from the ports
//
// We count tx_lane_valid bits and accepted rx_sof words as the loop does and
// predict every freq_word update. The frame boundary is taken in the cycle
// after the accept edge, when the word sits in the input register. The
// register values must be written while the loop is disabled or held.

bit          loop_model_on = 1'b0;
bit          loop_checks_on = 1'b0;
longint      loop_nominal = 0;
int          loop_filter_shift = 0;
int          loop_gain_shift = 0;
longint      loop_center = 0;

longint      loop_phase = 0;
longint      loop_frame_error = 0;
longint      loop_filter = 0;
longint      loop_word = 0;
bit          loop_error_taken = 1'b0;
bit          loop_error_waiting = 1'b0;
bit          loop_filter_taken = 1'b0;
bit          loop_filter_waiting = 1'b0;
bit          loop_word_taken = 1'b0;
int          loop_frames = 0;
int          loop_updates_seen = 0;
int          loop_top_words = 0;
int          loop_bottom_words = 0;
logic [31:0] freq_word_before = '0;

// Holdover
// Block lock and BIST_ACTIVE are seen only through STATUS reads, so a test
// tells the model when lock goes out, from what it drove. The model takes
// lock as back at the first lane block after the lanes have drained in the
// lock-out. No block can leave between the true return of lock and that
// block, so the delivery condition comes out the same. The start of a
// lock-out is known only to within an APB read, so no frame may start or be
// in flight from then until a read has shown lock out.
bit          loop_holdover = 1'b1;
bit          loop_lock_out = 1'b1;
bit          loop_lock_unsure = 1'b0;
bit          loop_return_next = 1'b1;
int          loop_lock_loss_word = -1;
bit [3:0]    loop_delivered = '0;
int          loop_last_frame_cycle = -100;
int          loop_resumes = 0;
int          loop_resume_frame = -1;
int          loop_resume_word = -1;
int          loop_held_frames = 0;

function automatic longint saturate(longint value, longint low, longint high);
  if (value < low) begin
    return low;
  end
  if (value > high) begin
    return high;
  end
  return value;
endfunction


function automatic void loop_restart();
  loop_phase = 0;
  loop_frame_error = 0;
  loop_filter = 0;
  loop_error_taken = 1'b0;
  loop_error_waiting = 1'b0;
  loop_filter_taken = 1'b0;
  loop_filter_waiting = 1'b0;
  loop_word_taken = 1'b0;
  loop_frames = 0;
  loop_updates_seen = 0;
  loop_holdover = 1'b1;
  loop_lock_out = 1'b1;
  loop_lock_unsure = 1'b0;
  loop_return_next = 1'b1;
  loop_lock_loss_word = -1;
  loop_delivered = '0;
  loop_resume_frame = -1;
  loop_resume_word = -1;
  loop_held_frames = 0;
endfunction

// Lock goes out in this cycle, or later but before a STATUS read shows it
function automatic void loop_lock_lost();
  if (loop_error_taken || loop_error_waiting || loop_filter_taken || loop_filter_waiting
      || cycle - loop_last_frame_cycle < 6) begin
    report_error("lock goes out while a frame is in flight");
  end
  loop_lock_out = 1'b1;
  loop_lock_unsure = 1'b1;
  loop_return_next = 1'b0;
endfunction

// A STATUS read has shown lock out
function automatic void loop_lock_confirmed();
  loop_lock_unsure = 1'b0;
endfunction

// The lanes have drained, so the next block on any lane comes after lock
function automatic void loop_lock_return_expected();
  if (!loop_lock_out || loop_lock_unsure) begin
    report_error("return of lock expected without a confirmed lock-out");
  end
  if (cycle - lane_last_any_cycle < 40) begin
    report_error("return of lock expected while the lanes still send");
  end
  loop_return_next = 1'b1;
endfunction

// One cycle of the loop, called at the falling edge after the rising edge
// that gave the present tx_lane_valid. The state here is the one the next
// rising edge will hold.
function automatic void loop_sample();
  longint difference;
  longint count;
  longint sum;
  bit     held;

  if (loop_checks_on) begin
    if (freq_update !== loop_word_taken) begin
      report_error($sformatf("freq_update is %0d, expected %0d", freq_update, loop_word_taken));
    end
    if (loop_word_taken && freq_word !== loop_word[31:0]) begin
      report_error($sformatf("freq_word is 0x%08h, expected 0x%08h after frame %0d (frame error %0d, filter %0d)",
                             freq_word, loop_word[31:0], loop_frames, loop_frame_error, loop_filter));
    end
    if (!freq_update && freq_word !== freq_word_before) begin
      report_error($sformatf("freq_word moved from 0x%08h to 0x%08h without freq_update", freq_word_before, freq_word));
    end
    if (loop_holdover && (freq_update || freq_word !== freq_word_before)) begin
      report_error($sformatf("freq_word moves to 0x%08h in holdover", freq_word));
    end
  end
  if (freq_update) begin
    loop_updates_seen++;
    loop_top_words += (freq_word == 32'hFFFFFFFF);
    loop_bottom_words += (freq_word == 32'h0);
  end
  freq_word_before = freq_word;

  // Lock-out as the test knows it
  if (loop_lock_loss_word >= 0 && rx_words_accepted > loop_lock_loss_word) begin
    loop_lock_loss_word = -1;
    loop_lock_lost();
  end
  if (loop_lock_out && loop_return_next && tx_lane_valid != 4'b0000) begin
    loop_lock_out = 1'b0;
    loop_return_next = 1'b0;
  end
  if (loop_lock_unsure && rx_sof_accepted_now) begin
    report_error("frame start before a read has shown lock out");
  end
  if (rx_sof_accepted_now) begin
    loop_last_frame_cycle = cycle;
  end

  // Holdover and resume point
  held = 1'b0;
  if (loop_lock_out) begin
    loop_holdover = 1'b1;
    loop_delivered = '0;
    held = 1'b1;
  end else if (loop_holdover) begin
    held = 1'b1;
    if (rx_sof_accepted_now && loop_delivered == 4'b1111) begin
      loop_holdover = 1'b0;
      loop_phase = 0;
      loop_resumes++;
      loop_resume_frame = rx_frames_accepted - 1;
      loop_resume_word = rx_words_accepted - 1;
    end else begin
      loop_delivered |= tx_lane_valid;
    end
  end
  if (held && rx_sof_accepted_now) begin
    loop_held_frames++;
  end

  if (!loop_model_on || held) begin
    loop_error_taken = 1'b0;
    loop_error_waiting = 1'b0;
    loop_filter_taken = 1'b0;
    loop_filter_waiting = 1'b0;
    loop_word_taken = 1'b0;
    return;
  end

  // Frequency word, two cycles after the filter
  loop_word_taken = loop_filter_waiting;
  loop_filter_waiting = loop_filter_taken;
  if (loop_word_taken) begin
    loop_word = saturate(loop_center + ((loop_filter <<< loop_gain_shift) >>> 16), 0, (64'sd1 << 32) - 1);
  end

  // Filter, two cycles after the frame error
  loop_filter_taken = loop_error_waiting;
  loop_error_waiting = loop_error_taken;
  if (loop_filter_taken) begin
    difference = loop_frame_error * 256 - loop_filter;
    loop_filter = saturate(loop_filter + (difference >>> loop_filter_shift), -(64'sd1 << 31), (64'sd1 << 31) - 1);
  end

  // Phase accumulator, one cycle
  count = longint'(tx_lane_valid[0]) + longint'(tx_lane_valid[1]) + longint'(tx_lane_valid[2]) + longint'(tx_lane_valid[3]);
  sum = loop_phase + count * 256 - (rx_sof_accepted_now ? loop_nominal : 0);
  sum = saturate(sum, -(64'sd1 << 23), (64'sd1 << 23) - 1);
  loop_error_taken = rx_sof_accepted_now;
  if (rx_sof_accepted_now) begin
    loop_frame_error = sum;
    loop_phase = 0;
    loop_frames++;
  end else begin
    loop_phase = sum;
  end
endfunction
