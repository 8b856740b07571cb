// Error signs, correlation sums and output packing. The error sign of each symbol is
// picked from the precomputed signs by the history that symbol actually had. Signs
// feed the per-block sums for sign-sign LMS, decisions are Gray coded into 48-bit
// units, and the sums word follows one cycle after the block's last unit.
module eq_error_pack
  import eq_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,

  input  logic [TRIPLES_PER_WORD*STREAMS-1:0]           rotated_signs,

  input  logic [TRIPLES_PER_WORD*STREAMS*2-1:0]         decisions,
  input  logic [STREAMS*4-1:0]                          start_history,
  input  logic [TRIPLES_PER_WORD*STREAMS*HISTORIES-1:0] error_signs,
  input  logic                                          decisions_valid,
  input  logic                                          decisions_first,

  output logic [DEC_W-1:0]                              dec_lane
);

  // Rotated signs wait for the FFE and DFE stages between the rotation output and here
  localparam int SIGN_DELAY   = 5;
  localparam int LAST_WORD    = WORDS_PER_BLOCK - 1;
  localparam int FFE_SUM_W    = 10;
  localparam int ROT_SUM_W    = 11;
  localparam int WORD_W       = 7;
  localparam int SIGN_HISTORY = FFE_TAPS - 1;

  typedef logic [TRIPLES_PER_WORD*STREAMS-1:0] sign_word_t;

  sign_word_t               sign_delay [SIGN_DELAY];
  logic                     rotated_negative [STREAMS][SIGN_HISTORY + TRIPLES_PER_WORD];
  logic                     previous_negative [STREAMS][SIGN_HISTORY];

  logic [1:0]               decision [STREAMS][TRIPLES_PER_WORD];
  logic [3:0]               symbol_history [STREAMS][TRIPLES_PER_WORD];
  logic                     error_negative [STREAMS][TRIPLES_PER_WORD];

  logic [WORD_W-1:0]        word_count;
  logic [WORD_W-1:0]        word_index;
  logic                     counted [TRIPLES_PER_WORD];

  logic signed [FFE_SUM_W-1:0] ffe_sum [STREAMS][FFE_TAPS];
  logic signed [ROT_SUM_W-1:0] rot_sum [STREAMS];
  logic signed [2:0]           ffe_step [STREAMS][FFE_TAPS];
  logic signed [3:0]           rot_step [STREAMS];
  logic signed [2:0]           ffe_step_q [STREAMS][FFE_TAPS];
  logic signed [3:0]           rot_step_q [STREAMS];
  logic                        step_valid;
  logic                        step_first;
  logic                        step_last;
  logic signed [FFE_SUM_W-1:0] ffe_sum_next [STREAMS][FFE_TAPS];
  logic signed [ROT_SUM_W-1:0] rot_sum_next [STREAMS];

  logic [2:0]               position;
  logic                     unit_done;
  logic [STREAMS*2-1:0]     gray [TRIPLES_PER_WORD];
  logic [STREAMS*2-1:0]     slot [UNIT_SYMBOLS];
  logic [STREAMS*2-1:0]     slot_next [UNIT_SYMBOLS];
  logic [UNIT_W-1:0]        unit_word;
  logic [UNIT_W-1:0]        sums_word;

  // Rotated sign alignment
  always_ff @(posedge clk) begin
    sign_delay[0] <= rotated_signs;
    for (int i = 1; i < SIGN_DELAY; i++) begin
      sign_delay[i] <= sign_delay[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (decisions_valid) begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int m = 0; m < SIGN_HISTORY; m++) begin
          previous_negative[s][m] <= sign_delay[SIGN_DELAY-1][STREAMS*(TRIPLES_PER_WORD - SIGN_HISTORY + m) + s];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int m = 0; m < SIGN_HISTORY; m++) begin
        rotated_negative[s][m] = previous_negative[s][m];
      end
      for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
        rotated_negative[s][SIGN_HISTORY + q] = sign_delay[SIGN_DELAY-1][STREAMS*q + s];
      end
    end
  end

  // Error sign by the actual history of each symbol
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
        decision[s][q] = decisions[2*(STREAMS*q + s) +: 2];
      end
      symbol_history[s][0] = start_history[4*s +: 4];
      symbol_history[s][1] = {decision[s][0], start_history[4*s + 2 +: 2]};
      symbol_history[s][2] = {decision[s][1], decision[s][0]};
      for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
        error_negative[s][q] = error_signs[HISTORIES*(STREAMS*q + s) + 32'(symbol_history[s][q])];
      end
    end
  end

  // Word position in the block; the first 8 triples are overlap
  assign word_index = decisions_first ? '0 : word_count;

  always_ff @(posedge clk) begin
    if (reset)
      word_count <= '0;
    else if (decisions_valid)
      word_count <= word_index + WORD_W'(1);
  end

  always_comb begin
    for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
      counted[q] = (word_index > WORD_W'(2)) || (word_index == WORD_W'(2) && q == 2);
    end
  end

  // Correlation steps of this word
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int t = 0; t < FFE_TAPS; t++) begin
        ffe_step[s][t] = '0;
        for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
          if (counted[q]) begin
            if (error_negative[s][q] ^ rotated_negative[s][SIGN_HISTORY + q - t])
              ffe_step[s][t] = ffe_step[s][t] - 3'sd1;
            else
              ffe_step[s][t] = ffe_step[s][t] + 3'sd1;
          end
        end
      end
    end
  end

  // Planes (1,2), (0,2), (0,1): sgn(e_j) sgn(r_k) - sgn(e_k) sgn(r_j)
  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      logic [1:0] j;
      logic [1:0] k;
      j = (p == 0) ? 2'd1 : 2'd0;
      k = (p == 2) ? 2'd1 : 2'd2;
      rot_step[p] = '0;
      for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
        if (counted[q]) begin
          if (error_negative[j][q] ^ rotated_negative[k][SIGN_HISTORY + q])
            rot_step[p] = rot_step[p] - 4'sd1;
          else
            rot_step[p] = rot_step[p] + 4'sd1;
          if (error_negative[k][q] ^ rotated_negative[j][SIGN_HISTORY + q])
            rot_step[p] = rot_step[p] + 4'sd1;
          else
            rot_step[p] = rot_step[p] - 4'sd1;
        end
      end
    end
  end

  // Steps are registered before they are added, to keep the error select and the
  // accumulators in separate cycles. The sums word is then coded from the new sums.
  always_ff @(posedge clk) begin
    ffe_step_q <= ffe_step;
    rot_step_q <= rot_step;
    step_first <= decisions_first;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      step_last  <= 1'b0;
    end else begin
      step_valid <= decisions_valid;
      step_last  <= decisions_valid && word_index == WORD_W'(LAST_WORD);
    end
  end

  // Sums restart with the block's first word
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int t = 0; t < FFE_TAPS; t++) begin
        ffe_sum_next[s][t] = (step_first ? FFE_SUM_W'(0) : ffe_sum[s][t]) + FFE_SUM_W'(ffe_step_q[s][t]);
      end
      rot_sum_next[s] = (step_first ? ROT_SUM_W'(0) : rot_sum[s]) + ROT_SUM_W'(rot_step_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      ffe_sum <= ffe_sum_next;
      rot_sum <= rot_sum_next;
    end
  end

  function automatic logic [1:0] sign_code(input logic signed [ROT_SUM_W-1:0] sum);
    if (sum < 0)
      return 2'b11;
    else if (sum > 0)
      return 2'b01;
    else
      return 2'b00;
  endfunction

  always_comb begin
    sums_word = '0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int t = 0; t < FFE_TAPS; t++) begin
        sums_word[2*(SET_MAX_TAPS*s + t) +: 2] = sign_code(ROT_SUM_W'(ffe_sum_next[s][t]));
      end
      sums_word[2*SET_MAX_TAPS*STREAMS + 2*s +: 2] = sign_code(rot_sum_next[s]);
    end
  end

  // Unit assembly. Triple i of the block goes to slot i mod 8, and the word's first
  // triple lands at slot 3w mod 8; a unit is done when slot 7 is written.
  always_comb begin
    for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
      for (int s = 0; s < STREAMS; s++) begin
        gray[q][2*s +: 2] = {decision[s][q][1], decision[s][q][1] ^ decision[s][q][0]};
      end
    end
  end

  assign position  = 3'(word_index[2:0] * 3'd3);
  assign unit_done = decisions_valid && word_index >= WORD_W'(5) && position >= 3'd5;

  // Each slot picks its triple by comparison, with constant part-selects only, so that
  // every reader of the RTL builds the same select.
  always_comb begin
    for (int k = 0; k < UNIT_SYMBOLS; k++) begin
      slot_next[k] = slot[k];
      unit_word[STREAMS*2*k +: STREAMS*2] = slot[k];
      for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
        if (3'(position + 3'(q)) == 3'(k))
          slot_next[k] = gray[q];
        if ({1'b0, position} + 4'(q) == 4'(k))
          unit_word[STREAMS*2*k +: STREAMS*2] = gray[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decisions_valid)
      slot <= slot_next;
  end

  // Decision lane
  always_ff @(posedge clk) begin
    dec_lane[UNIT_W-1:0] <= unit_done ? unit_word : sums_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_lane[DEC_VALID] <= 1'b0;
      dec_lane[DEC_KIND]  <= KIND_UNIT;
    end else begin
      dec_lane[DEC_VALID] <= unit_done || step_last;
      dec_lane[DEC_KIND]  <= (step_last && !unit_done) ? KIND_SUMS : KIND_UNIT;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(unit_done && step_last));

endmodule
