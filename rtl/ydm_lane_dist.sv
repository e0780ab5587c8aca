// Lane distributor: scrambler, round-robin dealer and alignment markers.
// The first stage scrambles the payload of every block that is not a marker
// with the self-synchronous 1 + x^39 + x^58 scrambler and gives each block its
// lane, with a recovered marker pulling the round-robin to its own lane. The
// second stage sends one block a cycle to each lane, keeps the BIP3 of each
// lane and replaces every marker by the fresh encoding for its lane with the
// BIP. A lane that gets two blocks of one group sends the later one a cycle
// after the earlier one, from a one-block holding register.
module ydm_lane_dist #(
  parameter int DECODE_WIDTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       in_valid,
  input  logic [DECODE_WIDTH*66-1:0] in_block,
  input  logic [DECODE_WIDTH-1:0]    in_marker,

  output logic [3:0]                 lane_wr_en,
  output logic [4*66-1:0]            lane_wr_data,
  output logic [3:0]                 lane_wr_marker
);

  // Marker octets M0 to M2 of each lane, M0 in the low octet
  // (IEEE 802.3, Table 82-2). M4 to M6 are their complements.
  function automatic logic [23:0] lane_marker_id(input logic [1:0] lane);
    case (lane)
      2'd0:    return 24'h47_76_90;
      2'd1:    return 24'hE6_C4_F0;
      2'd2:    return 24'h9B_65_C5;
      default: return 24'h3D_79_A2;
    endcase
  endfunction

  // Alignment marker with its BIP3 and BIP7 fields at zero
  function automatic logic [65:0] marker_base(input logic [1:0] lane);
    return {8'h00, ~lane_marker_id(lane), 8'h00, lane_marker_id(lane), 2'b01};
  endfunction

  // BIP3 contribution of one 66b block (IEEE 802.3, Table 82-4)
  function automatic logic [7:0] bip_fold(input logic [65:0] block);
    logic [7:0] parity;
    parity = '0;
    for (int bit_index = 2; bit_index < 66; bit_index++) begin
      parity[(bit_index - 2) % 8] ^= block[bit_index];
    end
    parity[3] ^= block[0];
    parity[4] ^= block[1];
    return parity;
  endfunction

  // Stage 1: scrambler and lane choice
  // A marker block neither uses nor advances the scrambler, so each block
  // sees the state left by the last non-marker block before it in the group.
  logic [57:0]               scr_state;
  logic [57:0]               block_state  [DECODE_WIDTH+1];
  logic [63:0]               block_scr    [DECODE_WIDTH];
  logic [1:0]                block_lane   [DECODE_WIDTH+1];
  logic [1:0]                next_lane;
  logic                      s1_valid;
  logic [65:0]               s1_block     [DECODE_WIDTH];
  logic [DECODE_WIDTH-1:0]   s1_marker;
  logic [1:0]                s1_lane      [DECODE_WIDTH];
  logic                      in_clk;
  logic                      state_clk;

  assign block_state[0] = scr_state;
  assign block_lane[0]  = next_lane - 2'd1;

  for (genvar i = 0; i < DECODE_WIDTH; i++) begin : g_block

    logic [63:0] payload;
    logic [63:0] seeded;
    logic [23:0] received_id;
    logic [3:0]  id_match;
    logic [1:0]  id_lane;

    assign payload = in_block[66*i+2 +: 64];

    // Unrolled scrambler
    // The seeded word is the payload plus the state bits that reach it
    // directly. The scrambled block is the seeded word times
    // 1 + x^39 + x^58, truncated to 64 bits, because the inverse series of
    // the scrambler has no further term below x^78.
    for (genvar b = 0; b < 64; b++) begin : g_bit
      if (b < 39) begin : g_two_taps
        assign seeded[b] = payload[b] ^ block_state[i][b+19] ^ block_state[i][b];
        assign block_scr[i][b] = seeded[b];
      end else if (b < 58) begin : g_one_tap
        assign seeded[b] = payload[b] ^ block_state[i][b];
        assign block_scr[i][b] = seeded[b] ^ seeded[b-39];
      end else begin : g_no_tap
        assign seeded[b] = payload[b];
        assign block_scr[i][b] = seeded[b] ^ seeded[b-39] ^ seeded[b-58];
      end
    end

    assign block_state[i+1] = in_marker[i] ? block_state[i] : block_scr[i][63:6];

    // Lane from the recovered marker; an unknown marker keeps its slot
    assign received_id = in_block[66*i+2 +: 24];

    for (genvar l = 0; l < 4; l++) begin : g_id
      assign id_match[l] = (received_id == lane_marker_id(2'(l)));
    end

    always_comb begin
      id_lane = 2'd0;
      for (int l = 0; l < 4; l++) begin
        if (id_match[l]) begin
          id_lane = 2'(l);
        end
      end
    end

    assign block_lane[i+1] = (in_marker[i] && (|id_match)) ? id_lane : block_lane[i] + 2'd1;

  end

  ydm_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    for (int i = 0; i < DECODE_WIDTH; i++) begin
      s1_block[i] <= {block_scr[i], in_block[66*i +: 2]};
      s1_lane[i]  <= block_lane[i+1];
    end
    s1_marker <= in_marker;
  end

  ydm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      scr_state <= '0;
      next_lane <= 2'd0;
    end else begin
      scr_state <= block_state[DECODE_WIDTH];
      next_lane <= block_lane[DECODE_WIDTH] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  // Stage 2: routing, holding, BIP and marker encoding
  logic [7:0] s1_fold [DECODE_WIDTH];
  logic [3:0] hold_valid;

  for (genvar i = 0; i < DECODE_WIDTH; i++) begin : g_fold
    assign s1_fold[i] = bip_fold(s1_block[i]);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    localparam logic [65:0] MARKER     = marker_base(2'(lane));
    localparam logic [7:0]  MARKER_BIP = bip_fold(MARKER) ^ 8'hFF;

    logic [DECODE_WIDTH-1:0] slot_hit;
    logic        first_hit;
    logic        first_marker;
    logic [65:0] first_block;
    logic [7:0]  first_fold;
    logic        keep;
    logic        hold_marker;
    logic [65:0] hold_block;
    logic [7:0]  hold_fold;
    logic        send;
    logic        send_marker;
    logic [65:0] send_block;
    logic [7:0]  send_fold;
    logic [7:0]  bip;
    logic [65:0] lane_block;
    logic [65:0] lane_data;
    logic        lane_marker;
    logic        lane_clk;
    logic        bip_clk;

    for (genvar i = 0; i < DECODE_WIDTH; i++) begin : g_slot
      assign slot_hit[i] = s1_valid && (s1_lane[i] == 2'(lane));
    end

    // First block of the group for this lane
    always_comb begin
      first_hit    = 1'b0;
      first_marker = 1'b0;
      first_block  = s1_block[0];
      first_fold   = s1_fold[0];
      for (int i = DECODE_WIDTH - 1; i >= 0; i--) begin
        if (slot_hit[i]) begin
          first_hit    = 1'b1;
          first_marker = s1_marker[i];
          first_block  = s1_block[i];
          first_fold   = s1_fold[i];
        end
      end
    end

    // Holding register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[lane] <= 1'b0;
      end else begin
        hold_valid[lane] <= keep;
      end
    end

    if (DECODE_WIDTH == 2) begin : g_marker_hold

      // Two blocks of a pair meet on a lane only when the second is the
      // marker of that lane, so the flag alone stands for the held block.
      assign keep        = &slot_hit;
      assign hold_marker = 1'b1;
      assign hold_block  = MARKER;
      assign hold_fold   = '0;

      // After a marker is held here, the next pair starts on the next lane.
      // Only another marker for this lane, or for the one before, within two
      // blocks could come back, and lane-ordered marker groups never do.
      a_hold_free: assert property (@(posedge clk) disable iff (!rst_n)
        hold_valid[lane] |-> !(|slot_hit));

    end else begin : g_block_hold

      logic        earlier_hit;
      logic        second_found;
      logic        keep_marker;
      logic [65:0] keep_block;
      logic [7:0]  keep_fold;
      logic        hold_clk;

      // A full register passes its block on and takes the group's first
      // block instead, which keeps the lane one block behind until the
      // decoder's next idle cycle.
      always_comb begin
        earlier_hit  = hold_valid[lane];
        second_found = 1'b0;
        keep_marker  = 1'b0;
        keep_block   = s1_block[0];
        keep_fold    = s1_fold[0];
        for (int i = 0; i < DECODE_WIDTH; i++) begin
          if (slot_hit[i]) begin
            if (earlier_hit && !second_found) begin
              second_found = 1'b1;
              keep_marker  = s1_marker[i];
              keep_block   = s1_block[i];
              keep_fold    = s1_fold[i];
            end
            earlier_hit = 1'b1;
          end
        end
      end

      assign keep = second_found;

      ydm_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (keep),
        .test_enable (scan_en),
        .gclk        (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        hold_marker <= keep_marker;
        hold_block  <= keep_block;
        hold_fold   <= keep_fold;
      end

      // A third block in one cycle would be lost. It needs two markers that
      // pull back onto one lane between two idle cycles of the decoder.
      a_no_loss: assert property (@(posedge clk) disable iff (!rst_n)
        $countones(slot_hit) + int'(hold_valid[lane]) <= 2);

    end

    assign send        = hold_valid[lane] | first_hit;
    assign send_marker = hold_valid[lane] ? hold_marker : first_marker;
    assign send_block  = hold_valid[lane] ? hold_block : first_block;
    assign send_fold   = hold_valid[lane] ? hold_fold : first_fold;

    // The marker takes the BIP of everything sent on the lane before it,
    // a block held back from its own group included. BIP3 covers the previous
    // marker as sent, whose fold is a constant because the BIP7 byte is the
    // complement of the BIP3 byte.
    assign lane_block = send_marker ? (MARKER | {~bip, 24'd0, bip, 26'd0}) : send_block;

    ydm_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data   <= lane_block;
      lane_marker <= send_marker;
    end

    assign lane_wr_data[66*lane +: 66] = lane_data;
    assign lane_wr_marker[lane]        = lane_marker;

    ydm_clock_gate u_bip_gate (
      .clk         (clk),
      .enable      (send | ~rst_n),
      .test_enable (scan_en),
      .gclk        (bip_clk)
    );

    always_ff @(posedge bip_clk) begin
      if (!rst_n) begin
        bip <= '0;
      end else if (send_marker) begin
        bip <= MARKER_BIP;
      end else begin
        bip <= bip ^ send_fold;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_wr_en[lane] <= 1'b0;
      end else begin
        lane_wr_en[lane] <= send;
      end
    end

  end

  // Latency share
  // The first block of a group never waits, so it reaches the egress buffer
  // on its own lane two edges after the group is taken. Only the second of
  // two blocks for one lane takes a third edge. A reset at either of the two
  // edges drops the group instead.
  a_two_cycles: assert property (@(posedge clk) disable iff (!rst_n)
    $past(in_valid, 2) && $past(rst_n, 2) && $past(rst_n, 1)
      |-> lane_wr_en[$past(s1_lane[0])] && !$past(hold_valid[s1_lane[0]]));

endmodule
