// Gearbox: 1027b block lock and assembly from 128-bit payload words
//
// Every word is rotated by the phase of the current block, so that a received
// bit lands at its block position modulo 128, and is then written into one or
// two 128-bit slices of the assembly register. The word that completes a block
// also holds the head of the next one, which is parked in the carry register
// while the finished block is presented and merged into slice 0 one cycle
// later. Lock follows IEEE 802.3 Figure 49-12 on the flag parity header of
// ITU-T G.709 Annex F, and a slip moves the next candidate block one bit later.
module ydm_gearbox (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          in_valid,
  input  logic [127:0]  in_data,

  output logic          blk_valid,
  output logic [1023:0] blk_data,
  output logic [2:0]    blk_hdr,

  output logic          block_lock,
  output logic          ev_hdr_err,
  output logic          ev_lock_loss
);

  localparam int BlockBits = 1027;
  localparam int Slices    = 9;

  // Block position q of the assembly register is bit q of the 1027b block in
  // arrival order, q = 0 being the flag parity bit.
  logic [BlockBits-1:0] assembly;

  logic [6:0]   phase;
  logic [3:0]   word_count;
  logic [127:0] carry;
  logic         carry_pending;

  // Word alignment
  logic [127:0] received;
  logic [255:0] received_twice;
  logic [127:0] aligned;
  logic [127:0] head_mask;

  for (genvar i = 0; i < 128; i++) begin : g_arrival
    assign received[i] = in_data[127-i];
  end

  assign received_twice = {received, received};
  assign aligned = received_twice[{1'b0, phase} +: 128];

  // Block end and header test
  logic       last_word;
  logic       block_end;
  logic       header_ok;
  logic       window_end;
  logic       slip;
  logic       carry_empty;

  assign last_word  = (phase[6:1] == 6'b111111) ? (word_count == 4'd9) : (word_count == 4'd8);
  assign block_end  = in_valid & last_word;
  assign header_ok  = assembly[0] ^ assembly[1] ^ assembly[2];

  // Lock state machine counters
  logic [5:0] header_count;
  logic [3:0] bad_count;

  assign window_end = (header_count == 6'd63);
  assign slip = ~header_ok & (~block_lock | (bad_count == 4'd15));

  // The next block starts 1027 bits on, or 1028 after a slip. Its head is in
  // this word unless the start falls into the next word.
  assign carry_empty = (phase == 7'd125) | (slip & (phase == 7'd124));

  logic [6:0]   phase_next;
  logic [127:0] head_mask_next;
  logic         mask_clk;

  assign phase_next = phase + (slip ? 7'd4 : 7'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= '0;
      word_count    <= '0;
      carry_pending <= 1'b0;
    end else begin
      carry_pending <= block_end & ~carry_empty;
      if (block_end) begin
        phase      <= phase_next;
        word_count <= carry_empty ? 4'd0 : 4'd1;
      end else if (in_valid) begin
        word_count <= word_count + 4'd1;
      end
    end
  end

  // Head mask, bit i set where position i of a word lies before the phase
  // wraps. It is kept in flops beside the phase, because decoding it from
  // the phase register left too little of the cycle for the 1,027 slice bits.
  for (genvar i = 0; i < 128; i++) begin : g_head_mask
    assign head_mask_next[i] = ({1'b0, phase_next} + 8'(i)) < 8'd128;
  end

  ydm_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (block_end | ~rst_n),
    .test_enable (scan_en),
    .gclk        (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      head_mask <= '1;
    end else begin
      head_mask <= head_mask_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= '0;
      bad_count    <= '0;
      block_lock   <= 1'b0;
    end else if (block_end) begin
      if (slip) begin
        header_count <= '0;
        bad_count    <= '0;
        block_lock   <= 1'b0;
      end else if (window_end) begin
        header_count <= '0;
        bad_count    <= '0;
        if (header_ok && bad_count == 4'd0) begin
          block_lock <= 1'b1;
        end
      end else begin
        header_count <= header_count + 6'd1;
        bad_count    <= bad_count + {3'd0, ~header_ok};
      end
    end
  end

  // Strobes
  // A block goes out when lock was held before its own header was counted,
  // so the one that drops lock is still written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid    <= 1'b0;
      ev_hdr_err   <= 1'b0;
      ev_lock_loss <= 1'b0;
    end else begin
      blk_valid    <= block_end & block_lock;
      ev_hdr_err   <= block_end & block_lock & ~header_ok;
      ev_lock_loss <= block_end & block_lock & slip;
    end
  end

  // Carry register
  // Realign the head from this block's phase to the next block's, which is
  // three bits later, or four after a slip.
  logic carry_clk;

  ydm_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (block_end),
    .test_enable (scan_en),
    .gclk        (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= slip ? {aligned[3:0], aligned[127:4]} : {aligned[2:0], aligned[127:3]};
  end

  // Assembly slices
  // Bits at or after the phase in a word belong to slice word_count, the rest
  // to the slice before it. Slice 8 holds only positions 1024 to 1026.
  for (genvar s = 0; s < Slices; s++) begin : g_slice
    localparam int Width = (s == Slices - 1) ? BlockBits - 128 * s : 128;

    logic             take_head;
    logic             take_tail;
    logic [Width-1:0] write_mask;
    logic [Width-1:0] write_data;

    assign take_head = in_valid & (word_count == 4'(s));
    assign take_tail = in_valid & (word_count == 4'(s + 1));

    if (s == 0) begin : g_merge
      assign write_mask = (head_mask & {Width{take_head | carry_pending}})
                        | (~head_mask & {Width{take_tail}});
      assign write_data = (head_mask & {Width{carry_pending}} & carry)
                        | (~(head_mask & {Width{carry_pending}}) & aligned);
    end else begin : g_plain
      assign write_mask = (head_mask[Width-1:0] & {Width{take_head}})
                        | (~head_mask[Width-1:0] & {Width{take_tail}});
      assign write_data = aligned[Width-1:0];
    end

    logic [Width-1:0] bits;

    assign assembly[128*s +: Width] = bits;

    if (Width == 128) begin : g_gated
      logic slice_clk;

      ydm_clock_gate u_slice_gate (
        .clk         (clk),
        .enable      (take_head | take_tail | (s == 0 && carry_pending)),
        .test_enable (scan_en),
        .gclk        (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        bits <= (write_data & write_mask) | (bits & ~write_mask);
      end
    end else begin : g_short
      always_ff @(posedge clk) begin
        bits <= (write_data & write_mask) | (bits & ~write_mask);
      end
    end
  end

  // Block outputs, first received bit in the highest position
  for (genvar i = 0; i < 1024; i++) begin : g_block_out
    assign blk_data[i] = assembly[BlockBits-1-i];
  end

  assign blk_hdr = {assembly[0], assembly[1], assembly[2]};

  // Head mask in step with the phase
  for (genvar i = 0; i < 128; i++) begin : g_mask_check
    assert property (@(posedge clk) disable iff (!rst_n) head_mask[i] == (({1'b0, phase} + 8'(i)) < 8'd128));
  end

  // Rotator into assembly: the completing word shows as a block one cycle later
  assert property (@(posedge clk) disable iff (!rst_n) block_end && block_lock |=> blk_valid);

endmodule
