// IEEE 1149.1 TAP controller with a 4-bit instruction register.
// We decode IDCODE and IJTAG_ACCESS and send every other opcode to the bypass
// register. The instruction loads at the falling edge in Update-IR, and tdo
// and tdo_en come from falling-edge flops so they change only there.
module ydm_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,
  output logic ijtag_sel,
  output logic capture_dr,
  output logic shift_dr,
  output logic update_dr,
  output logic tap_reset,
  input  logic ijtag_tdo
);

  // State codes of IEEE 1149.1, Table 6-3
  typedef enum logic [3:0] {
    EXIT2_DR   = 4'h0,
    EXIT1_DR   = 4'h1,
    SHIFT_DR   = 4'h2,
    PAUSE_DR   = 4'h3,
    SELECT_IR  = 4'h4,
    UPDATE_DR  = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR  = 4'h7,
    EXIT2_IR   = 4'h8,
    EXIT1_IR   = 4'h9,
    SHIFT_IR   = 4'hA,
    PAUSE_IR   = 4'hB,
    IDLE       = 4'hC,
    UPDATE_IR  = 4'hD,
    CAPTURE_IR = 4'hE,
    RESET      = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE       = 4'b0010;
  localparam logic [3:0]  IR_IJTAG_ACCESS = 4'b1000;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE          = {4'h2, 16'h7D3A, 11'h000, 1'b1};

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic        bypass;
  logic [31:0] id_shift;
  logic        serial_out;
  logic        shifting;

  // Controller
  always_comb begin
    case (state)
      RESET:      state_next = tms ? RESET     : IDLE;
      IDLE:       state_next = tms ? SELECT_DR : IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR  : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR  : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR  : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR : IDLE;
      SELECT_IR:  state_next = tms ? RESET     : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR  : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR  : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR  : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:    state_next = tms ? SELECT_DR : IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Bypass and identification registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (ir == IR_IDCODE) begin
      if (state == CAPTURE_DR) begin
        id_shift <= IDCODE;
      end else if (state == SHIFT_DR) begin
        id_shift <= {tdi, id_shift[31:1]};
      end
    end
  end

  // Test data out
  always_comb begin
    if (state == SHIFT_IR) begin
      serial_out = ir_shift[0];
    end else if (ir == IR_IDCODE) begin
      serial_out = id_shift[0];
    end else if (ir == IR_IJTAG_ACCESS) begin
      serial_out = ijtag_tdo;
    end else begin
      serial_out = bypass;
    end
  end

  assign shifting = (state == SHIFT_IR) || (state == SHIFT_DR);

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_en <= 1'b0;
      tdo    <= 1'b0;
    end else begin
      tdo_en <= shifting;
      if (shifting) begin
        tdo <= serial_out;
      end
    end
  end

  // Controls for the IJTAG network
  assign ijtag_sel  = (ir == IR_IJTAG_ACCESS);
  assign capture_dr = (state == CAPTURE_DR);
  assign shift_dr   = (state == SHIFT_DR);
  assign update_dr  = (state == UPDATE_DR);
  assign tap_reset  = (state == RESET);

endmodule
