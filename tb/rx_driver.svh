// Deframer side: plays a case's rx.hex into rx_data, rx_valid and rx_sof

// Each rx.hex line is one offered cycle, {2'b00, sof, valid, data[127:0]}.
// Lines past the end of the file keep the marker value in bits 131:130.
localparam int RX_DEPTH = 65536;
localparam logic [131:0] RX_UNUSED = {2'b11, 130'h0};

typedef enum logic {
  PACE_FILE,
  PACE_FULL
} pace_t;

logic [131:0] rx_stream [RX_DEPTH];
int           rx_accept_cycle [RX_DEPTH];
int           rx_length = 0;
int           rx_next = 0;
bit           rx_enabled = 1'b0;
pace_t        rx_pace = PACE_FILE;
int           rx_sof_period = 0;
bit           rx_ready_at_edge = 1'b0;
bit           rx_accepted_now = 1'b0;
bit           rx_sof_accepted_now = 1'b0;
int           rx_words_accepted = 0;
int           rx_words_offered = 0;
int           rx_last_accept_cycle = 0;
int           rx_frames_accepted = 0;
int           rx_word_limit = 0;
int           rx_sof_words [$];
int           rx_frame_cycle [RX_DEPTH];

// Idle bus noise
// We use our own xorshift rather than $urandom, because gate-level runs
// reseed $urandom and the noise should repeat exactly. +rx_seed=N picks
// another start.
logic [63:0]  rx_noise_state = 64'h9E3779B97F4A7C15;

initial begin
  longint unsigned seed;

  if ($value$plusargs("rx_seed=%d", seed) && seed != 0) begin
    rx_noise_state = seed;
  end
end

function automatic logic [63:0] rx_noise();
  rx_noise_state ^= rx_noise_state << 13;
  rx_noise_state ^= rx_noise_state >> 7;
  rx_noise_state ^= rx_noise_state << 17;
  return rx_noise_state;
endfunction

// Cycle without a word
function automatic void rx_idle();
  logic [63:0] upper;
  logic [63:0] lower;

  upper = rx_noise();
  lower = rx_noise();
  rx_valid = 1'b0;
  rx_data = {upper, lower};
  rx_sof = upper[0] ^ lower[63];
endfunction

task automatic rx_load(string case_name);
  string path;

  path = {"tests/cases/", case_name, "/rx.hex"};
  for (int i = 0; i < RX_DEPTH; i++) begin
    rx_stream[i] = RX_UNUSED;
  end
  $readmemh(path, rx_stream);
  rx_length = 0;
  while (rx_length < RX_DEPTH && rx_stream[rx_length][131:130] == 2'b00) begin
    rx_length++;
  end
  if (rx_length == 0) begin
    report_error($sformatf("%s holds no words", path));
  end
  rx_rewind();
endtask

// Start the stream again from its first line, forgetting accepted words
function automatic void rx_rewind();
  rx_next = 0;
  rx_words_accepted = 0;
  rx_words_offered = 0;
  rx_frames_accepted = 0;
  rx_last_accept_cycle = cycle;
  rx_sof_words.delete();
endfunction

function automatic bit rx_finished();
  return (rx_next >= rx_length || (rx_word_limit > 0 && rx_words_offered >= rx_word_limit)) && !rx_valid;
endfunction

// Transfer at the rising edge just passed
function automatic void rx_sample();
  rx_accepted_now = rx_valid && rx_ready_at_edge;
  rx_sof_accepted_now = rx_accepted_now && rx_sof;
  if (rx_accepted_now) begin
    if (rx_words_accepted < RX_DEPTH) begin
      rx_accept_cycle[rx_words_accepted] = cycle;
    end
    rx_words_accepted++;
    rx_last_accept_cycle = cycle;
    if (rx_sof) begin
      if (rx_frames_accepted < RX_DEPTH) begin
        rx_frame_cycle[rx_frames_accepted] = cycle;
      end
      rx_frames_accepted++;
    end
  end
  rx_ready_at_edge = rx_ready;
endfunction

// Word for the next rising edge
// A word that was not taken stays on the pins, unchanged, until the block
// takes it or the bench stops the stream. In every cycle without a word,
// rx_data and rx_sof carry noise. At full pace the file's own gap lines are
// skipped. Without a period, rx_sof marks the words listed in rx_sof_words.
function automatic void rx_drive();
  logic [131:0] line;

  if (rx_enabled && rx_valid && !rx_accepted_now) begin
    return;
  end
  rx_idle();
  if (!rx_enabled || rx_next >= rx_length || (rx_word_limit > 0 && rx_words_offered >= rx_word_limit)) begin
    return;
  end
  if (rx_pace == PACE_FILE) begin
    line = rx_stream[rx_next];
    rx_next++;
  end else begin
    while (rx_next < rx_length && !rx_stream[rx_next][128]) begin
      rx_next++;
    end
    if (rx_next >= rx_length) begin
      return;
    end
    line = rx_stream[rx_next];
    rx_next++;
  end
  if (!line[128]) begin
    return;
  end

  // Offered word
  rx_valid = 1'b1;
  rx_data = line[127:0];
  rx_sof = line[129];
  if (rx_sof_period > 0) begin
    rx_sof = rx_words_offered % rx_sof_period == 0;
  end else if (rx_sof_words.size() > 0) begin
    rx_sof = rx_sof_words[0] == rx_words_offered;
    if (rx_sof) begin
      void'(rx_sof_words.pop_front());
    end
  end
  rx_words_offered++;
endfunction
