// The feeder cuts the ADC stream into 54-bit feed words and writes them into the 16 feeder banks.
// Each accepted input word, with the last 8 triples of the one before, forms a window of 32 triples,
// from which we take up to 11 words in buffer order: the rest of the current block, and after a block
// end the next block from its 8 overlap triples on. The words are registered and then rotated onto
// bank G mod 16, and an input word that would overwrite a block not yet read is refused.
module eq_feeder
  import eq_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_rst,

  // ADC side
  input  logic [24*18-1:0]             adc_data,
  input  logic                         adc_valid,
  input  logic                         input_enable,

  // Scheduler
  input  logic                         overflow,
  input  logic                         release_block,
  output logic                         block_written,
  output logic                         overrun,

  // Feeder banks
  output logic [15:0]                  bank_write_enable,
  output logic [15:0][6:0]             bank_write_address,
  output logic [15:0][FEED_DATA_W-1:0] bank_write_data
);

  localparam int TRIPLE_W      = STREAMS * SYMBOL_W;
  localparam int INPUT_TRIPLES = 24;
  localparam int WINDOW        = INPUT_TRIPLES + OVERLAP;
  localparam int MAX_WORDS     = 11;
  localparam int BUFFER_WORDS  = 2048;

  // Input register
  logic [INPUT_TRIPLES-1:0][TRIPLE_W-1:0] input_triples;
  logic                                   input_valid;

  always_ff @(posedge clk) begin
    input_triples <= adc_data;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= adc_valid & input_enable & ~overflow;
    end
  end

  // Word state
  // The next word of the current block starts at window triple 6 + shift. After reset the state is
  // that of a block ending with no words left at shift 2, so block 0 starts at window triple 0.
  logic [1:0]  shift;
  logic [6:0]  words_left;
  logic [10:0] next_word;
  logic [11:0] occupied;
  logic        started;

  logic        block_end;
  logic [3:0]  word_count;
  logic        accept;

  assign block_end  = words_left <= 7'd8;
  assign word_count = !block_end ? 4'd8 : (shift == 2'd2) ? 4'd10 : 4'd11;

  // Overrun check
  logic [12:0] occupied_after;

  assign occupied_after = 13'(occupied) + 13'(word_count);
  assign overrun        = input_valid & ~overflow & (occupied_after > 13'(BUFFER_WORDS));
  assign accept         = input_valid & ~overflow & ~overrun;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      shift      <= 2'd2;
      words_left <= '0;
      next_word  <= '0;
      started    <= 1'b0;
    end else if (accept) begin
      next_word <= next_word + 11'(word_count);
      started   <= 1'b1;
      if (!block_end) begin
        words_left <= words_left - 7'd8;
      end else begin
        shift      <= (shift == 2'd2) ? 2'd0 : shift + 2'd1;
        words_left <= words_left + 7'(WORDS_PER_BLOCK) - 7'(word_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      occupied <= '0;
    end else begin
      occupied <= occupied + (accept ? 12'(word_count) : 12'd0)
                           - (release_block ? 12'(WORDS_PER_BLOCK) : 12'd0);
    end
  end

  // Window of 32 triples
  // Block 0 has no predecessor, so its overlap is zero and the old triples are masked.
  logic [OVERLAP-1:0][TRIPLE_W-1:0] previous_triples;
  logic [WINDOW-1:0][TRIPLE_W-1:0]  window;

  always_ff @(posedge clk) begin
    if (input_valid) begin
      previous_triples <= input_triples[INPUT_TRIPLES-1 -: OVERLAP];
    end
  end

  always_comb begin
    for (int i = 0; i < OVERLAP; i++) begin
      window[i] = started ? previous_triples[i] : '0;
    end
    for (int i = 0; i < INPUT_TRIPLES; i++) begin
      window[OVERLAP+i] = input_triples[i];
    end
  end

  // Shifted window
  // aligned[i] holds window triple 6 + shift + i, for i from -8 to 24.
  localparam int ALIGN_LOW  = -OVERLAP;
  localparam int ALIGN_HIGH = 24;

  logic [ALIGN_HIGH-ALIGN_LOW:0][TRIPLE_W-1:0] aligned;

  for (genvar i = ALIGN_LOW; i <= ALIGN_HIGH; i++) begin : g_align
    logic [2:0][TRIPLE_W-1:0] choice;

    for (genvar c = 0; c < 3; c++) begin : g_choice
      localparam int SOURCE = 6 + c + i;

      if (SOURCE >= 0 && SOURCE < WINDOW) begin : g_inside
        assign choice[c] = window[SOURCE];
      end else begin : g_outside
        assign choice[c] = '0;
      end
    end

    assign aligned[i-ALIGN_LOW] = (shift == 2'd0) ? choice[0] :
                                  (shift == 2'd1) ? choice[1] : choice[2];
  end

  // Word selection
  // Word j is aligned[3j] while it belongs to the current block, else aligned[3j-8], because the
  // next block repeats the last 8 triples. Words 8 to 10 only occur after a block end.
  logic [MAX_WORDS-1:0][FEED_DATA_W-1:0] words;

  for (genvar j = 0; j < MAX_WORDS; j++) begin : g_word
    localparam int OWN  = 3 * j - ALIGN_LOW;
    localparam int NEXT = 3 * j - OVERLAP - ALIGN_LOW;

    if (j < 8) begin : g_either
      assign words[j] = (7'(j) < words_left) ? {aligned[OWN+2], aligned[OWN+1], aligned[OWN]}
                                             : {aligned[NEXT+2], aligned[NEXT+1], aligned[NEXT]};
    end else begin : g_next
      assign words[j] = {aligned[NEXT+2], aligned[NEXT+1], aligned[NEXT]};
    end
  end

  // Word register
  logic [MAX_WORDS-1:0][FEED_DATA_W-1:0] words_q;
  logic [3:0]                            count_q;
  logic [10:0]                           first_word_q;
  logic [6:0]                            next_row_q;
  logic                                  write_q;
  logic                                  block_end_q;

  always_ff @(posedge clk) begin
    words_q      <= words;
    count_q      <= word_count;
    first_word_q <= next_word;
    next_row_q   <= next_word[10:4] + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_q     <= 1'b0;
      block_end_q <= 1'b0;
    end else begin
      write_q     <= accept;
      block_end_q <= accept & block_end & started;
    end
  end

  assign block_written = block_end_q;

  // Bank rotation
  // Word j goes to bank (G0 + j) mod 16. Positions that no word can reach at a level are passed
  // through without a mux.
  logic [4:0][15:0][FEED_DATA_W-1:0] rotate;

  assign rotate[0] = {{(16-MAX_WORDS)*FEED_DATA_W{1'b0}}, words_q};

  for (genvar level = 0; level < 4; level++) begin : g_level
    localparam int SHIFT = 1 << level;
    localparam int LAST  = MAX_WORDS - 1 + SHIFT - 1;

    for (genvar i = 0; i < 16; i++) begin : g_position
      localparam int FROM    = (i - SHIFT + 16) % 16;
      localparam bit KEEP_OK = i <= LAST;
      localparam bit MOVE_OK = FROM <= LAST;

      if (KEEP_OK && MOVE_OK) begin : g_mux
        assign rotate[level+1][i] = first_word_q[level] ? rotate[level][FROM] : rotate[level][i];
      end else if (MOVE_OK) begin : g_move
        assign rotate[level+1][i] = rotate[level][FROM];
      end else begin : g_keep
        assign rotate[level+1][i] = rotate[level][i];
      end
    end
  end

  // Bank write ports
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [4:0] index;

    // A borrow means the word lies in the next row of 16
    assign index                 = 5'(b) - {1'b0, first_word_q[3:0]};
    assign bank_write_enable[b]  = write_q & (index[3:0] < count_q);
    assign bank_write_address[b] = index[4] ? next_row_q : first_word_q[10:4];
    assign bank_write_data[b]    = rotate[4][b];
  end

  // Checks
  a_release_written: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    release_block |-> occupied >= 12'(WORDS_PER_BLOCK));
  a_occupied_bound: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    occupied <= 12'(BUFFER_WORDS));

endmodule
