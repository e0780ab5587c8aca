// Losses of block lock cut into the loaded case

// A break inverts the parity bit of 16 headers within one lock window, so
// that lock drops at the 16th, and inserts a 1 after that block. The search
// slips by one bit on the loss, and the inserted bit puts the next header
// where it looks first, so lock returns 64 headers later, as in the badhdr
// case. Blocks are numbered as in the case, from its bit offset, and the
// lane streams of the case no longer hold from the first inverted header.
localparam int BLOCK_BITS = 1027;
localparam int BREAK_LIMIT = 8;

logic [127:0] break_original [RX_DEPTH];
int           break_line [RX_DEPTH];
int           break_words = 0;
int           break_offset = 0;
int           break_count = 0;
int           break_first [BREAK_LIMIT];
int           break_lost [BREAK_LIMIT];
int           break_window = 0;

// Words of the case as loaded, and the first block written after lock
task automatic breaks_start();
  int last_word;

  break_words = 0;
  for (int line = 0; line < rx_length; line++) begin
    if (rx_stream[line][128]) begin
      break_original[break_words] = rx_stream[line][127:0];
      break_line[break_words] = line;
      break_words++;
    end
  end
  break_count = 0;
  break_offset = int'(case_meta[META_BIT_OFFSET]);
  last_word = int'(row_map[0][51:28]);
  break_window = 0;
  while ((break_offset + break_window * BLOCK_BITS + BLOCK_BITS - 1) / 128 < last_word) begin
    break_window++;
  end
  if ((break_offset + break_window * BLOCK_BITS + BLOCK_BITS - 1) / 128 != last_word) begin
    report_error($sformatf("%s: no block ends in word %0d, where the first written block ends", case_name, last_word));
  end
endtask

// Stream position of a block's first header bit, after the insertions
function automatic int block_bit(int block);
  int position;

  position = break_offset + block * BLOCK_BITS;
  for (int i = 0; i < break_count; i++) begin
    if (break_lost[i] < block) begin
      position++;
    end
  end
  return position;
endfunction

function automatic int block_word(int block);
  return block_bit(block) / 128;
endfunction

// Word in which a block's last bit arrives
function automatic int block_end_word(int block);
  return (block_bit(block) + BLOCK_BITS - 1) / 128;
endfunction

// Word that completes the header whose count brings lock back
function automatic int relock_word(int lost);
  return (block_bit(lost + 64) + 2) / 128;
endfunction

function automatic logic [127:0] word_original(int word);
  if (word >= break_words) begin
    return '0;
  end
  return break_original[word];
endfunction

// Bit of the edited stream, before the headers are inverted
function automatic bit stream_bit(int position);
  int           source;
  logic [127:0] word;

  source = position;
  for (int i = 0; i < break_count; i++) begin
    if (break_offset + (break_lost[i] + 1) * BLOCK_BITS + i == position) begin
      return 1'b1;
    end
    if (break_offset + (break_lost[i] + 1) * BLOCK_BITS + i < position) begin
      source--;
    end
  end
  word = word_original(source / 128);
  return word[127 - source % 128];
endfunction

// Plan a break at the first block from the given word that leaves 16 headers
// in its lock window, apply it, and return the block whose header drops lock
function automatic int break_plan(int from_word);
  int first;
  int lost;
  int start_word;
  int source;
  int position;
  int shift;
  bit inserted;
  logic [255:0] pair;
  logic [127:0] value;

  if (break_count == BREAK_LIMIT) begin
    report_error("too many lock breaks");
    return 0;
  end
  first = break_window;
  while (block_word(first) < from_word || (first - break_window) % 64 > 48) begin
    first++;
  end
  lost = first + 15;
  break_first[break_count] = first;
  break_lost[break_count] = lost;
  break_count++;
  break_window = lost + 65;

  // Rebuild the words from the first inverted header on
  // A word with no insertion in it is the original stream shifted by the
  // insertions before it, and only the few others are built bit by bit.
  start_word = block_word(first);
  for (int word = start_word; word < break_words; word++) begin
    shift = 0;
    inserted = 1'b0;
    for (int i = 0; i < break_count; i++) begin
      position = break_offset + (break_lost[i] + 1) * BLOCK_BITS + i;
      if (position < word * 128) begin
        shift++;
      end else if (position < word * 128 + 128) begin
        inserted = 1'b1;
      end
    end
    if (!inserted) begin
      source = word * 128 - shift;
      pair = {word_original(source / 128), word_original(source / 128 + 1)};
      value = pair[255 - source % 128 -: 128];
    end else begin
      for (int b = 0; b < 128; b++) begin
        value[127 - b] = stream_bit(word * 128 + b);
      end
    end
    rx_stream[break_line[word]][127:0] = value;
  end

  // Parity bits of the 16 headers
  for (int block = first; block <= lost; block++) begin
    position = block_bit(block);
    rx_stream[break_line[position / 128]][127 - position % 128] ^= 1'b1;
  end
  $display("%s: headers %0d to %0d inverted (words %0d to %0d), lock back at word %0d, first block after it ends in word %0d",
           case_name, first, lost, block_word(first), block_word(lost), relock_word(lost), block_end_word(lost + 65));
  return lost;
endfunction
