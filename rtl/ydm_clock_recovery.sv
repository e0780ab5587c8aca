// Client clock recovery loop.
// A phase accumulator adds the number of lanes that deliver a block in each
// cycle and, at every frame start, takes off the nominal count per frame and
// hands the remainder over as the frame error before restarting at 0. The
// frame error then passes a first-order filter and a gain shift into the
// frequency word in four register steps, two for the filter and two for the
// word. Everything stops while the loop is disabled or held. The loop is held
// from the cycle in which block lock falls or memory BIST starts, and it
// leaves holdover at the first frame start after every lane has delivered a
// block again, so that its first frame error is a whole frame of traffic.
module ydm_clock_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        block_lock,

  input  logic        cfg_loop_enable,
  input  logic [23:0] cfg_nominal,
  input  logic [3:0]  cfg_filter_shift,
  input  logic [3:0]  cfg_gain_shift,
  input  logic [31:0] cfg_freq_center,

  input  logic        frame_start,
  input  logic [3:0]  lane_valid,

  output logic [23:0] frame_error,
  output logic        ev_frame,
  output logic [31:0] freq_word,
  output logic        freq_update
);

  localparam logic signed [23:0] PHASE_MAX = 24'sh7fffff;
  localparam logic signed [23:0] PHASE_MIN = -24'sh800000;

  // Holdover
  // delivered collects the lanes that presented a block since lock returned.
  // Both registers sit on the free-running clock, because the gated clocks
  // below stop exactly while they must count.
  logic       lock_out;
  logic       holdover;
  logic [3:0] delivered;
  logic       resume;

  assign lock_out = hold | ~block_lock;
  assign resume   = holdover & ~lock_out & frame_start & (&delivered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdover <= 1'b1;
    end else begin
      holdover <= lock_out | (holdover & ~resume);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= '0;
    end else begin
      delivered <= lock_out ? 4'b0000 : (delivered | lane_valid);
    end
  end

  logic running;
  logic frame_taken;

  assign running     = cfg_loop_enable & ~lock_out & ~holdover;
  assign frame_taken = running & frame_start;

  // Blocks delivered this cycle
  logic [2:0] count;

  assign count = 3'(lane_valid[0]) + 3'(lane_valid[1]) + 3'(lane_valid[2]) + 3'(lane_valid[3]);

  // Phase accumulator
  // The run sum only touches bits 23..8. The frame sum, which only feeds
  // frame_error, adds the count and subtracts the nominal in carry-save form,
  // so that a single carry chain follows and frame_start selects at the end.
  logic signed [23:0] phase;
  logic signed [24:0] run_sum;
  logic [25:0]        phase_wide;
  logic [25:0]        count_wide;
  logic [25:0]        nominal_inverse;
  logic [25:0]        save_sum;
  logic [25:0]        save_carry;
  logic signed [25:0] frame_sum;
  logic signed [23:0] run_sat;
  logic signed [23:0] frame_sat;
  logic               phase_clk;

  assign run_sum = {phase[23], phase} + {14'd0, count, 8'd0};

  assign phase_wide      = {{2{phase[23]}}, phase};
  assign count_wide      = {15'd0, count, 8'd0};
  assign nominal_inverse = ~{2'b00, cfg_nominal};
  assign save_sum        = phase_wide ^ count_wide ^ nominal_inverse;
  assign save_carry      = {(phase_wide[24:0] & count_wide[24:0]) | (phase_wide[24:0] & nominal_inverse[24:0]) | (count_wide[24:0] & nominal_inverse[24:0]), 1'b1};
  assign frame_sum       = save_sum + save_carry;

  always_comb begin
    if (run_sum[24] != run_sum[23]) begin
      run_sat = run_sum[24] ? PHASE_MIN : PHASE_MAX;
    end else begin
      run_sat = run_sum[23:0];
    end
  end

  always_comb begin
    if (frame_sum[25:23] != {3{frame_sum[25]}}) begin
      frame_sat = frame_sum[25] ? PHASE_MIN : PHASE_MAX;
    end else begin
      frame_sat = frame_sum[23:0];
    end
  end

  // The resume cycle restarts phase at 0 without taking a frame error
  ydm_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (running | resume | ~rst_n),
    .test_enable (scan_en),
    .gclk        (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (frame_start) begin
      phase <= '0;
    end else begin
      phase <= run_sat;
    end
  end

  // Frame error
  logic frame_clk;

  ydm_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_taken | ~rst_n),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_error <= '0;
    end else begin
      frame_error <= frame_sat;
    end
  end

  // Frame settings
  // Each frame runs on the settings present when its frame error is taken.
  // The gain and centre are copied again at the filter step because the next
  // frame can load the first copies while this one is still in flight.
  logic [3:0]  frame_filter_shift;
  logic [3:0]  frame_gain_shift;
  logic [31:0] frame_freq_center;
  logic [3:0]  scale_gain_shift;
  logic [31:0] scale_freq_center;

  always_ff @(posedge frame_clk) begin
    frame_filter_shift <= cfg_filter_shift;
    frame_gain_shift   <= cfg_gain_shift;
    frame_freq_center  <= cfg_freq_center;
  end

  // Step strobes
  // A step that meets a cycle in which the loop does not run is dropped, and
  // the rest of that frame's steps with it.
  logic difference_due;
  logic filter_due;
  logic scale_due;
  logic freq_due;
  logic difference_step;
  logic filter_step;
  logic scale_step;
  logic freq_step;

  assign difference_step = difference_due & running;
  assign filter_step     = filter_due & running;
  assign scale_step      = scale_due & running;
  assign freq_step       = freq_due & running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_frame       <= 1'b0;
      difference_due <= 1'b0;
      filter_due     <= 1'b0;
      scale_due      <= 1'b0;
      freq_due       <= 1'b0;
      freq_update    <= 1'b0;
    end else begin
      ev_frame       <= frame_start;
      difference_due <= frame_taken;
      filter_due     <= difference_step;
      scale_due      <= filter_step;
      freq_due       <= scale_step;
      freq_update    <= freq_step;
    end
  end

  // Filter difference
  logic signed [31:0] filter;
  logic signed [32:0] difference;
  logic signed [32:0] difference_full;
  logic [31:0]        difference_shifted;
  logic               difference_clk;

  assign difference      = {frame_error[23], frame_error, 8'd0} - {filter[31], filter};
  assign difference_full = difference >>> frame_filter_shift;

  ydm_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_step),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_shifted <= difference_full[31:0];
  end

  // Loop filter
  // The new filter always lies between the old filter and frame_error * 256,
  // because the shifted difference never exceeds the difference. The 32-bit
  // saturation can therefore never act, so we keep only the low 32 bits of
  // the sum and leave the limit to the a_filter_between assertion. The add
  // is a carry select at bit 16 because, written as one add, it comes out of
  // ABC as a carry chain about 20 cells deep.
  logic [16:0]        filter_low;
  logic [15:0]        filter_high_zero;
  logic [15:0]        filter_high_one;
  logic signed [31:0] filter_sum;
  logic               filter_clk;

  assign filter_low       = {1'b0, filter[15:0]} + {1'b0, difference_shifted[15:0]};
  assign filter_high_zero = filter[31:16] + difference_shifted[31:16];
  assign filter_high_one  = filter[31:16] + difference_shifted[31:16] + 16'd1;
  assign filter_sum       = {filter_low[16] ? filter_high_one : filter_high_zero, filter_low[15:0]};

  ydm_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_step | ~rst_n),
    .test_enable (scan_en),
    .gclk        (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      filter <= '0;
    end else begin
      filter <= filter_sum;
    end
  end

  always_ff @(posedge filter_clk) begin
    scale_gain_shift  <= frame_gain_shift;
    scale_freq_center <= frame_freq_center;
  end

  // Scaled filter
  // The gain shift is at most 15, so the filter shifted left fits 47 bits
  // and the scaled filter fits 31.
  logic signed [46:0] filter_gained;
  logic signed [30:0] filter_scaled;
  logic               scale_clk;

  assign filter_gained = {{15{filter[31]}}, filter} <<< scale_gain_shift;

  ydm_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_step),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    filter_scaled <= filter_gained[46:16];
  end

  // Frequency word
  // Carry select at bit 16, as for the filter
  logic [16:0] freq_low;
  logic [17:0] freq_high_zero;
  logic [17:0] freq_high_one;
  logic [33:0] freq_sum;
  logic        freq_clk;

  assign freq_low       = {1'b0, scale_freq_center[15:0]} + {1'b0, filter_scaled[15:0]};
  assign freq_high_zero = {2'b00, scale_freq_center[31:16]} + {{3{filter_scaled[30]}}, filter_scaled[30:16]};
  assign freq_high_one  = {2'b00, scale_freq_center[31:16]} + {{3{filter_scaled[30]}}, filter_scaled[30:16]} + 18'd1;
  assign freq_sum       = {freq_low[16] ? freq_high_one : freq_high_zero, freq_low[15:0]};

  ydm_clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (freq_step | ~rst_n),
    .test_enable (scan_en),
    .gclk        (freq_clk)
  );

  always_ff @(posedge freq_clk) begin
    if (!rst_n) begin
      freq_word <= '0;
    end else if (freq_sum[33]) begin
      freq_word <= '0;
    end else if (freq_sum[32]) begin
      freq_word <= '1;
    end else begin
      freq_word <= freq_sum[31:0];
    end
  end

  // Phase accumulator against the plain sum
  // The reference is formed at full width with the nominal selected inside
  // the sum, so the assertion does not share the split adders above.
  logic signed [25:0] reference_sum;

  assign reference_sum = {{2{phase[23]}}, phase} + 26'(count) * 26'sd256 - (frame_start ? {2'b00, cfg_nominal} : 26'd0);

  function automatic logic signed [23:0] saturate_phase(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return PHASE_MAX;
    end
    if (value < -26'sd8388608) begin
      return PHASE_MIN;
    end
    return value[23:0];
  endfunction

  a_frame_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !(frame_taken && $past(frame_taken)));

  a_phase_step: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(running) || $past(frame_start) || (phase == saturate_phase($past(reference_sum))));

  a_resume_restart: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(resume) || (phase == '0 && frame_error == $past(frame_error)));

  a_holdover_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    !(holdover || lock_out) || !(difference_step || filter_step || scale_step || freq_step));

  a_phase_restart: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(frame_taken) || (phase == '0 && frame_error == saturate_phase($past(reference_sum))));

  // Filter between its old value and the frame error
  logic signed [31:0] error_scaled;

  assign error_scaled = {frame_error, 8'd0};

  a_filter_between: assert property (@(posedge clk) disable iff (!rst_n)
    filter_step |=> (filter >= $past(filter) && filter <= $past(error_scaled)) || (filter <= $past(filter) && filter >= $past(error_scaled)));

endmodule
