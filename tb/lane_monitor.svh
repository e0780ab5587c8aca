// Lane monitors: every 66b block against the case's expected lane streams

localparam int LANE_DEPTH = 16384;
localparam logic [67:0] LANE_UNUSED = {1'b1, 67'h0};

logic [67:0] lane_expected [4 * LANE_DEPTH];
int          lane_cycle [4][LANE_DEPTH];
int          lane_length [4] = '{0, 0, 0, 0};
int          lane_seen [4] = '{0, 0, 0, 0};
bit          lane_checks_on = 1'b0;
int          lane_blocks_total = 0;
int          lane_last_any_cycle = 0;
logic [7:0]  lane_bip [4] = '{8'h0, 8'h0, 8'h0, 8'h0};
logic [65:0] lane_before [4] = '{66'h0, 66'h0, 66'h0, 66'h0};
bit          lane_hold_checks_on = 1'b0;
int          lane_markers = 0;
int          lane_first_after [4] = '{-1, -1, -1, -1};

// Alignment marker octets M0, M1 and M2 of each lane
localparam logic [23:0] MARKER_CODE [4] = '{24'h90_76_47, 24'hf0_c4_e6, 24'hc5_65_9b, 24'ha2_79_3d};

// BIP3 over one 66b block: payload bit j counts in BIP bit (j - 2) mod 8,
// and the two sync header bits count in BIP bits 3 and 4
function automatic logic [7:0] block_parity(logic [65:0] block);
  logic [7:0] parity;

  parity = '0;
  for (int j = 2; j < 66; j++) begin
    parity[(j - 2) % 8] ^= block[j];
  end
  parity[3] ^= block[0];
  parity[4] ^= block[1];
  return parity;
endfunction

// A marker must carry its lane's code, BIP3 over what the lane sent since the
// previous marker, and BIP7 as the complement of BIP3
function automatic void marker_check(int lane, int index, logic [65:0] block);
  logic [23:0] code;

  code = MARKER_CODE[lane];
  lane_markers++;
  if (block[1:0] != 2'b01 || block[9:2] != code[23:16] || block[17:10] != code[15:8] || block[25:18] != code[7:0]
      || block[41:34] != ~code[23:16] || block[49:42] != ~code[15:8] || block[57:50] != ~code[7:0]) begin
    report_error($sformatf("lane %0d block %0d is no marker of lane %0d: %017h", lane, index, lane, block));
  end
  if (block[33:26] != lane_bip[lane] || block[65:58] != ~lane_bip[lane]) begin
    report_error($sformatf("lane %0d marker %0d carries BIP3 %02h and BIP7 %02h, the lane sent BIP3 %02h", lane, index,
                           block[33:26], block[65:58], lane_bip[lane]));
  end
endfunction

function automatic logic [65:0] lane_data(int lane);
  case (lane)
    0:       return tx_lane0_data;
    1:       return tx_lane1_data;
    2:       return tx_lane2_data;
    default: return tx_lane3_data;
  endcase
endfunction

task automatic lanes_load(string case_name);
  string path;

  for (int lane = 0; lane < 4; lane++) begin
    for (int i = 0; i < LANE_DEPTH; i++) begin
      lane_expected[lane * LANE_DEPTH + i] = LANE_UNUSED;
    end
    path = $sformatf("tests/cases/%s/lane%0d.hex", case_name, lane);
    $readmemh(path, lane_expected, lane * LANE_DEPTH);
    lane_length[lane] = 0;
    while (lane_length[lane] < LANE_DEPTH && !lane_expected[lane * LANE_DEPTH + lane_length[lane]][67]) begin
      lane_length[lane]++;
    end
  end
  lanes_restart();
endtask

// First block of each lane from now on, whether lane checks run or not
function automatic void lanes_mark();
  for (int lane = 0; lane < 4; lane++) begin
    lane_first_after[lane] = -1;
  end
endfunction

function automatic void lanes_restart();
  for (int lane = 0; lane < 4; lane++) begin
    lane_seen[lane] = 0;
    lane_bip[lane] = '0;
  end
endfunction

// Blocks that left at the rising edge just passed
// A lane bus must hold its last block while its valid is low, except
// around a datapath reset, where its output register may clear.
function automatic void lanes_sample();
  logic [65:0] seen;
  logic [65:0] expected;
  int          index;

  for (int lane = 0; lane < 4; lane++) begin
    if (lane_hold_checks_on && running_cycles > 2 && !bist_window && !tx_lane_valid[lane]
        && lane_data(lane) !== lane_before[lane]) begin
      report_error($sformatf("lane %0d data moves from %017h to %017h with valid low", lane, lane_before[lane], lane_data(lane)));
    end
    lane_before[lane] = lane_data(lane);
  end

  if (tx_lane_valid != 4'b0000) begin
    lane_last_any_cycle = cycle;
  end
  for (int lane = 0; lane < 4; lane++) begin
    if (tx_lane_valid[lane] && lane_first_after[lane] < 0) begin
      lane_first_after[lane] = cycle;
    end
  end

  for (int lane = 0; lane < 4; lane++) begin
    if (lane_checks_on && tx_lane_valid[lane]) begin
      index = lane_seen[lane];
      seen = lane_data(lane);
      if (index < LANE_DEPTH) begin
        lane_cycle[lane][index] = cycle;
      end
      lane_blocks_total++;
      if (index >= lane_length[lane]) begin
        report_error($sformatf("lane %0d sends block %0d beyond the %0d expected", lane, index, lane_length[lane]));
      end else begin
        expected = lane_expected[lane * LANE_DEPTH + index][65:0];
        if (seen !== expected) begin
          report_error($sformatf("lane %0d block %0d is %017h, expected %017h", lane, index, seen, expected));
        end
        if (lane_expected[lane * LANE_DEPTH + index][66]) begin
          marker_check(lane, index, seen);
          lane_bip[lane] = '0;
        end
      end
      lane_bip[lane] ^= block_parity(seen);
      lane_seen[lane] = index + 1;
    end
  end
endfunction
