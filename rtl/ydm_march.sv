// March C- controller for a group of identical single-port SRAM wrappers.
// A run starts when enable and run become high together and walks elements
// M0 to M5 over every address, driving the wrappers' BIST ports from flops.
// Reads in an element that writes the other value are followed by an idle
// compare cycle, because the wrappers share one line for write and expected data.
// STAGES counts the register stages that a wrapper puts in front of its macro.
module ydm_march #(
  parameter int ADDR_WIDTH = 6,
  parameter int MACROS     = 4,
  parameter int STAGES     = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  run,
  output logic                  ce,
  output logic                  we,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic                  data,
  output logic                  cmp,
  input  logic [MACROS-1:0]     mismatch,
  output logic                  done,
  output logic [MACROS-1:0]     fail
);

  localparam logic [1:0] STEP_READ    = 2'd0;
  localparam logic [1:0] STEP_COMPARE = 2'd1;
  localparam logic [1:0] STEP_WRITE   = 2'd2;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN        = 3'd6;

  localparam logic [ADDR_WIDTH-1:0] DRAIN_LAST = ADDR_WIDTH'(3 + STAGES);

  logic                  go;
  logic                  go_q;
  logic                  start;
  logic                  busy;
  logic [2:0]            element;
  logic [1:0]            step;
  logic [ADDR_WIDTH-1:0] address;
  logic                  gclk;

  logic                  has_read;
  logic                  has_write;
  logic                  descending;
  logic                  read_value;
  logic                  write_value;
  logic [1:0]            first_step;
  logic [1:0]            last_step;
  logic                  last_address;
  logic [2:0]            next_element;
  logic                  next_descending;

  assign go    = enable & run;
  assign start = go & ~go_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_q <= 1'b0;
    end else begin
      go_q <= go;
    end
  end

  // Element table
  always_comb begin
    has_read    = (element != 3'd0);
    has_write   = (element != LAST_ELEMENT);
    descending  = (element == 3'd3) || (element == 3'd4);
    read_value  = (element == 3'd2) || (element == 3'd4);
    write_value = (element == 3'd1) || (element == 3'd3);
  end

  assign first_step      = has_read ? STEP_READ : STEP_WRITE;
  assign last_step       = has_write ? STEP_WRITE : STEP_READ;
  assign last_address    = descending ? (address == '0) : (address == '1);
  assign next_element    = element + 3'd1;
  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

  // Clocked while running, through reset, and one cycle more after a run is
  // cut short so that cmp does not stay high in mission mode
  ydm_clock_gate u_gate (
    .clk         (clk),
    .enable      (~rst_n | start | busy | cmp),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Sequencer
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (!go || (element == DRAIN && address == DRAIN_LAST)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      element <= 3'd0;
      step    <= STEP_WRITE;
      address <= '0;
    end else if (element == DRAIN) begin
      address <= address + 1'b1;
    end else if (step != last_step) begin
      step <= step + 2'd1;
    end else if (!last_address) begin
      step    <= first_step;
      address <= descending ? address - 1'b1 : address + 1'b1;
    end else begin
      element <= next_element;
      step    <= STEP_READ;
      address <= next_descending ? '1 : '0;
    end
  end

  // Wrapper ports
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ce  <= 1'b0;
      we  <= 1'b0;
      cmp <= 1'b0;
    end else begin
      ce  <= busy && go && element != DRAIN && step != STEP_COMPARE;
      we  <= busy && go && element != DRAIN && step == STEP_WRITE;
      cmp <= ce & ~we;
    end
  end

  always_ff @(posedge gclk) begin
    if (busy && element != DRAIN) begin
      addr <= address;
      data <= (step == STEP_WRITE) ? write_value : read_value;
    end
  end

  // Result
  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      done <= done | (busy && go && element == DRAIN && address == DRAIN_LAST);
      fail <= fail | mismatch;
    end
  end

endmodule
