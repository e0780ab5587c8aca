// IEEE 1149.1 master on tck, with a model of the TAP controller

typedef enum logic [3:0] {
  TAP_RESET,
  TAP_IDLE,
  TAP_SELECT_DR,
  TAP_CAPTURE_DR,
  TAP_SHIFT_DR,
  TAP_EXIT1_DR,
  TAP_PAUSE_DR,
  TAP_EXIT2_DR,
  TAP_UPDATE_DR,
  TAP_SELECT_IR,
  TAP_CAPTURE_IR,
  TAP_SHIFT_IR,
  TAP_EXIT1_IR,
  TAP_PAUSE_IR,
  TAP_EXIT2_IR,
  TAP_UPDATE_IR
} tap_state_t;

// Device identification, version 2
localparam logic [31:0] IDCODE_VALUE = 32'h27D3A001;

tap_state_t tap_state = TAP_RESET;
bit         tap_shifting = 1'b0;
bit         tap_shifting_known = 1'b0;
bit         tap_checks_on = 1'b0;
realtime    tck_fall_time = 0.0;
realtime    trst_fall_time = 0.0;

function automatic tap_state_t tap_next(tap_state_t state, logic mode);
  case (state)
    TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
    TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
    TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
    TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
    TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
    TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
    TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
    TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
    TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
    TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
    TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
    TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
    TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
    TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
    TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
    default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
  endcase
endfunction

always @(posedge tck or negedge trst_n) begin
  if (!trst_n) begin
    tap_state <= TAP_RESET;
  end else begin
    tap_state <= tap_next(tap_state, tms);
  end
end

always @(negedge tck or negedge trst_n) begin
  if (!trst_n) begin
    tap_shifting_known <= 1'b0;
    trst_fall_time <= $realtime;
  end else begin
    tap_shifting <= (tap_state == TAP_SHIFT_DR) || (tap_state == TAP_SHIFT_IR);
    tap_shifting_known <= 1'b1;
    tck_fall_time <= $realtime;
  end
end

// Core cycle of the latest Update-DR, for stimulus placed after an update
int tap_update_cycle = 0;

always @(negedge tck) begin
  if (tap_state == TAP_UPDATE_DR) begin
    tap_update_cycle = cycle;
  end
end

// TDO timing
// tdo and tdo_en are launched from falling-edge flops, and tdo_en is high
// exactly while the controller shifts. After trst_n, tdo_en may keep its
// value up to the next falling edge, so it is not judged before then.
always @(tdo, tdo_en) begin
  if (tap_checks_on && trst_n) begin
    assert ($realtime == tck_fall_time || $realtime == trst_fall_time)
      else $error("tdo or tdo_en changed at %s, away from a falling tck edge", now_ns());
  end
end

always @(posedge tck) begin
  if (tap_checks_on && trst_n && tap_shifting_known) begin
    assert (tdo_en == tap_shifting)
      else $error("tdo_en is %0d at %s in TAP state %s", tdo_en, now_ns(), tap_state.name());
  end
end

// One tck cycle: drive at the falling edge, sample tdo at the rising edge
task automatic tap_clock(input logic mode, input logic data, output logic data_out);
  @(negedge tck);
  #1.0;
  tms = mode;
  tdi = data;
  @(posedge tck);
  data_out = tdo;
endtask

task automatic tap_move(input logic mode);
  logic ignored;

  tap_clock(mode, 1'b0, ignored);
endtask

task automatic tap_reset_by_tms();
  repeat (5) tap_move(1'b1);
  tap_move(1'b0);
endtask

// Shift from Run-Test/Idle through a register and back to Run-Test/Idle
task automatic tap_shift(input bit instruction, input int length, input logic [255:0] data_in,
                         output logic [255:0] data_out);
  logic bit_out;

  data_out = '0;
  tap_move(1'b1);
  if (instruction) begin
    tap_move(1'b1);
  end
  tap_move(1'b0);
  tap_move(1'b0);
  for (int i = 0; i < length; i++) begin
    tap_clock(i == length - 1, data_in[i], bit_out);
    data_out[i] = bit_out;
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
  logic [255:0] data_out;

  tap_shift(1'b1, 4, {252'h0, instruction}, data_out);
  captured = data_out[3:0];
endtask

task automatic tap_shift_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
  tap_shift(1'b0, length, data_in, data_out);
endtask

// Shift with a stay in Pause after the first split bits
task automatic tap_shift_paused(input bit instruction, input int length, input int split, input logic [255:0] data_in,
                                output logic [255:0] data_out);
  logic bit_out;

  data_out = '0;
  tap_move(1'b1);
  if (instruction) begin
    tap_move(1'b1);
  end
  tap_move(1'b0);
  tap_move(1'b0);
  for (int i = 0; i < length; i++) begin
    tap_clock(i == split - 1 || i == length - 1, data_in[i], bit_out);
    data_out[i] = bit_out;
    if (i == split - 1) begin
      tap_move(1'b0);
      tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b0);
    end
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

// From Capture straight to Exit1 and Update, with no bit shifted
task automatic tap_skip_shift(input bit instruction);
  tap_move(1'b1);
  if (instruction) begin
    tap_move(1'b1);
  end
  tap_move(1'b0);
  tap_move(1'b1);
  tap_move(1'b1);
  tap_move(1'b0);
endtask

task automatic tap_idle(int cycles);
  repeat (cycles) tap_move(1'b0);
endtask
