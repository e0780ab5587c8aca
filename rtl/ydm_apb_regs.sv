// APB3 slave on pclk and the register bank on clk.
// The APB side captures an access and raises a request. The core side takes
// it once synchronized, carries it out on the core-domain registers and
// raises an acknowledge with the response. Each reset reaches the other side
// through its own synchronizer there and returns both halves to idle, and an
// access that a reset cuts short ends with a slave error.
module ydm_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  output logic [31:0] cfg_lane_skew,
  output logic        cfg_loop_enable,
  output logic [23:0] cfg_nominal,
  output logic [3:0]  cfg_filter_shift,
  output logic [3:0]  cfg_gain_shift,
  output logic [31:0] cfg_freq_center,

  input  logic        block_lock,
  input  logic        bist_active,
  input  logic [31:0] freq_word,
  input  logic [23:0] frame_error,
  input  logic        ev_block,
  input  logic        ev_hdr_err,
  input  logic        ev_lock_loss,
  input  logic        ev_decode_err,
  input  logic        ev_frame,
  input  logic [3:0]  ev_parity_err
);

  localparam int COUNTERS = 9;

  localparam logic [31:0] ID_VALUE          = 32'h7D3A_0002;
  localparam logic [23:0] NOMINAL_RESET     = 24'h0768DD;
  localparam logic [3:0]  FILTER_RESET      = 4'd4;
  localparam logic [3:0]  GAIN_RESET        = 4'd0;
  localparam logic [31:0] FREQ_CENTER_RESET = 32'h8000_0000;
  localparam logic [31:0] SKEW_MAX          = 32'd192;

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_COUNTER_CLEAR = 10'h003;
  localparam logic [9:0] ADDR_LANE_SKEW0    = 10'h004;
  localparam logic [9:0] ADDR_LANE_SKEW1    = 10'h005;
  localparam logic [9:0] ADDR_LANE_SKEW2    = 10'h006;
  localparam logic [9:0] ADDR_LANE_SKEW3    = 10'h007;
  localparam logic [9:0] ADDR_NOMINAL       = 10'h008;
  localparam logic [9:0] ADDR_LOOP          = 10'h009;
  localparam logic [9:0] ADDR_FREQ_CENTER   = 10'h00A;
  localparam logic [9:0] ADDR_FREQ_WORD     = 10'h00B;
  localparam logic [9:0] ADDR_FRAME_ERROR   = 10'h00C;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h010;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_PENDING,
    APB_REQUEST
  } apb_state_t;

  // APB side, pclk

  logic        apb_rst_n;
  logic        apb_core_rst_n;
  logic        apb_live;
  apb_state_t  apb_state;
  logic        started_in_reset;
  logic        request;
  logic        ack_sync;
  logic        take;
  logic        orphan;
  logic        respond;
  logic        respond_error;
  logic        pclk_take;
  logic        pclk_response;
  logic        pclk_request_clk;
  logic        pclk_prdata_clk;
  logic        ack;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_write;
  logic [31:0] response_rdata;
  logic        response_error;

  // Resets seen from pclk
  ydm_reset_sync u_apb_rst (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  ydm_reset_sync u_apb_core_rst (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (apb_core_rst_n)
  );

  // The slave logic resets one cycle after apb_rst_n falls, and apb_pready
  // clears at that same edge, so pready is never high while the slave resets.
  always_ff @(posedge pclk) begin
    apb_live <= apb_rst_n;
  end

  // Setup phase taken while in reset
  // A master can start an access in the cycles after presetn rises, while the
  // synchronizer still holds the slave, and that access must be served. One
  // that the slave had already taken before the reset must not be. This flop
  // tells the two apart and so has no reset.
  always_ff @(posedge pclk) begin
    if (!apb_psel) begin
      started_in_reset <= 1'b0;
    end else if (!apb_penable) begin
      started_in_reset <= ~apb_live;
    end
  end

  ydm_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Access control
  assign take   = (apb_state == APB_IDLE) && !apb_pready && apb_psel && (!apb_penable || started_in_reset);
  assign orphan = (apb_state == APB_IDLE) && !apb_pready && apb_psel && apb_penable && !started_in_reset;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b1;
    case (apb_state)
      APB_IDLE: begin
        respond = orphan || (take && !apb_core_rst_n);
      end
      APB_PENDING: begin
        respond = !apb_core_rst_n;
      end
      default: begin
        respond       = !apb_core_rst_n || ack_sync;
        respond_error = !apb_core_rst_n || response_error;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!apb_live) begin
      apb_state <= APB_IDLE;
      request   <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (take && apb_core_rst_n && ack_sync) begin
            apb_state <= APB_PENDING;
          end else if (take && apb_core_rst_n) begin
            apb_state <= APB_REQUEST;
            request   <= 1'b1;
          end
        end
        APB_PENDING: begin
          if (!apb_core_rst_n) begin
            apb_state <= APB_IDLE;
          end else if (!ack_sync) begin
            apb_state <= APB_REQUEST;
            request   <= 1'b1;
          end
        end
        default: begin
          if (respond) begin
            apb_state <= APB_IDLE;
            request   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held request
  assign pclk_take = take && apb_live;

  ydm_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (pclk_take),
    .test_enable (scan_en),
    .gclk        (pclk_request_clk)
  );

  always_ff @(posedge pclk_request_clk) begin
    request_addr  <= apb_paddr;
    request_wdata <= apb_pwdata;
    request_write <= apb_pwrite;
  end

  // Response
  assign pclk_response = respond && apb_live;

  always_ff @(posedge pclk) begin
    apb_pready  <= apb_rst_n & pclk_response;
    apb_pslverr <= apb_rst_n & pclk_response & respond_error;
  end

  ydm_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (pclk_response),
    .test_enable (scan_en),
    .gclk        (pclk_prdata_clk)
  );

  always_ff @(posedge pclk_prdata_clk) begin
    apb_prdata <= respond_error ? 32'h0 : response_rdata;
  end

  // Core side, clk

  logic        core_apb_rst_n;
  logic        link_rst_n;
  logic        request_sync;
  logic        armed;
  logic        busy;
  logic        core_take;
  logic        act;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_write;
  logic        core_clk_request;
  logic        core_clk_response;

  ydm_reset_sync u_core_apb_rst (
    .clk       (clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (core_apb_rst_n)
  );

  assign link_rst_n = core_rst_n & core_apb_rst_n;

  // The request synchronizer has no reset. Cleared stages would look like a
  // low request and arm the core for a request left over from before a reset.
  ydm_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Handshake
  assign core_take = request_sync && armed && !ack && !busy;
  assign act       = busy && link_rst_n;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      armed <= 1'b0;
      busy  <= 1'b0;
      ack   <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      busy <= core_take;
      if (busy) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  ydm_clock_gate u_core_request_gate (
    .clk         (clk),
    .enable      (core_take),
    .test_enable (scan_en),
    .gclk        (core_clk_request)
  );

  always_ff @(posedge core_clk_request) begin
    core_addr  <= request_addr;
    core_wdata <= request_wdata;
    core_write <= request_write;
  end

  // Decode
  logic [9:0]  word;
  logic        aligned;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_clear;
  logic [3:0]  hit_skew;
  logic        hit_nominal;
  logic        hit_loop;
  logic        hit_center;
  logic        hit_freq;
  logic        hit_frame;
  logic [COUNTERS-1:0] hit_counter;
  logic        readable;
  logic        writable;
  logic        skew_legal;
  logic        legal;
  logic        write_ok;
  logic [31:0] read_value;
  logic [31:0] counter_value [COUNTERS];

  assign word    = core_addr[11:2];
  assign aligned = (core_addr[1:0] == 2'b00);

  assign hit_id      = aligned && word == ADDR_ID;
  assign hit_ctrl    = aligned && word == ADDR_CTRL;
  assign hit_status  = aligned && word == ADDR_STATUS;
  assign hit_clear   = aligned && word == ADDR_COUNTER_CLEAR;
  assign hit_skew[0] = aligned && word == ADDR_LANE_SKEW0;
  assign hit_skew[1] = aligned && word == ADDR_LANE_SKEW1;
  assign hit_skew[2] = aligned && word == ADDR_LANE_SKEW2;
  assign hit_skew[3] = aligned && word == ADDR_LANE_SKEW3;
  assign hit_nominal = aligned && word == ADDR_NOMINAL;
  assign hit_loop    = aligned && word == ADDR_LOOP;
  assign hit_center  = aligned && word == ADDR_FREQ_CENTER;
  assign hit_freq    = aligned && word == ADDR_FREQ_WORD;
  assign hit_frame   = aligned && word == ADDR_FRAME_ERROR;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      hit_counter[i] = aligned && word == ADDR_COUNTER_FIRST + 10'(i);
    end
  end

  assign writable = hit_ctrl || hit_clear || (|hit_skew) || hit_nominal || hit_loop || hit_center;
  assign readable = writable || hit_id || hit_status || hit_freq || hit_frame || (|hit_counter);

  assign skew_legal = (core_wdata <= SKEW_MAX) || !(|hit_skew);
  assign legal      = core_write ? (writable && skew_legal) : readable;
  assign write_ok   = act && core_write && legal;

  always_comb begin
    read_value = 32'h0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_value = {31'h0, cfg_loop_enable};
    end
    if (hit_status) begin
      read_value = {30'h0, bist_active, block_lock};
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (hit_skew[lane]) begin
        read_value = {24'h0, cfg_lane_skew[8*lane +: 8]};
      end
    end
    if (hit_nominal) begin
      read_value = {8'h0, cfg_nominal};
    end
    if (hit_loop) begin
      read_value = {20'h0, cfg_gain_shift, 4'h0, cfg_filter_shift};
    end
    if (hit_center) begin
      read_value = cfg_freq_center;
    end
    if (hit_freq) begin
      read_value = freq_word;
    end
    if (hit_frame) begin
      read_value = {{8{frame_error[23]}}, frame_error};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (hit_counter[i]) begin
        read_value = counter_value[i];
      end
    end
  end

  // Response to the APB side, held while ack is high
  ydm_clock_gate u_core_response_gate (
    .clk         (clk),
    .enable      (act),
    .test_enable (scan_en),
    .gclk        (core_clk_response)
  );

  always_ff @(posedge core_clk_response) begin
    response_rdata <= (legal && !core_write) ? read_value : 32'h0;
    response_error <= !legal;
  end

  // Registers, clk

  logic       core_clk_nominal;
  logic       core_clk_loop;
  logic       core_clk_center;
  logic [3:0] core_clk_skew;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_loop_enable <= 1'b0;
    end else if (write_ok && hit_ctrl) begin
      cfg_loop_enable <= core_wdata[0];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_skew
    logic [7:0] skew;

    ydm_clock_gate u_gate (
      .clk         (clk),
      .enable      (!core_rst_n || (write_ok && hit_skew[lane])),
      .test_enable (scan_en),
      .gclk        (core_clk_skew[lane])
    );

    always_ff @(posedge core_clk_skew[lane]) begin
      if (!core_rst_n) begin
        skew <= 8'd0;
      end else begin
        skew <= core_wdata[7:0];
      end
    end

    assign cfg_lane_skew[8*lane +: 8] = skew;
  end

  ydm_clock_gate u_nominal_gate (
    .clk         (clk),
    .enable      (!core_rst_n || (write_ok && hit_nominal)),
    .test_enable (scan_en),
    .gclk        (core_clk_nominal)
  );

  always_ff @(posedge core_clk_nominal) begin
    if (!core_rst_n) begin
      cfg_nominal <= NOMINAL_RESET;
    end else begin
      cfg_nominal <= core_wdata[23:0];
    end
  end

  ydm_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (!core_rst_n || (write_ok && hit_loop)),
    .test_enable (scan_en),
    .gclk        (core_clk_loop)
  );

  always_ff @(posedge core_clk_loop) begin
    if (!core_rst_n) begin
      cfg_filter_shift <= FILTER_RESET;
      cfg_gain_shift   <= GAIN_RESET;
    end else begin
      cfg_filter_shift <= core_wdata[3:0];
      cfg_gain_shift   <= core_wdata[11:8];
    end
  end

  ydm_clock_gate u_center_gate (
    .clk         (clk),
    .enable      (!core_rst_n || (write_ok && hit_center)),
    .test_enable (scan_en),
    .gclk        (core_clk_center)
  );

  always_ff @(posedge core_clk_center) begin
    if (!core_rst_n) begin
      cfg_freq_center <= FREQ_CENTER_RESET;
    end else begin
      cfg_freq_center <= core_wdata;
    end
  end

  // Event counters, clk

  logic [COUNTERS-1:0] event_q;
  logic [COUNTERS-1:0] clear_q;

  // A pulse of rst_n between two clk edges resets the core for two cycles
  // only, and the datapath one cycle later. Clearing the event stage with
  // the counters keeps a block decoded before the reset out of them.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {ev_parity_err, ev_frame, ev_decode_err, ev_lock_loss, ev_hdr_err, ev_block};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_q <= '0;
    end else begin
      clear_q <= (write_ok && hit_clear) ? core_wdata[COUNTERS-1:0] : '0;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_clk;
    logic [31:0] count;
    logic        full;

    assign full = &count;

    ydm_clock_gate u_gate (
      .clk         (clk),
      .enable      (!core_rst_n || clear_q[i] || (event_q[i] && !full)),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    // A clear in the same cycle as an event wins
    always_ff @(posedge count_clk) begin
      if (!core_rst_n || clear_q[i]) begin
        count <= 32'h0;
      end else begin
        count <= count + 32'h1;
      end
    end

    assign counter_value[i] = count;
  end

endmodule
