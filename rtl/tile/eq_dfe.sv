// Two-tap PAM4 decision feedback with a cross-product term, three symbols per stream
// and cycle. A first stage subtracts the table entry of every history from every
// symbol and slices; a second resolves, for each of the 16 histories a cycle can start
// from, the three decisions of each stream. The loop itself is then one 16:1 select
// by the registered history, which starts from zero at the block's first word.
module eq_dfe
  import eq_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic                                          reset,

  input  logic [TRIPLES_PER_WORD*STREAMS*FFE_OUT_W-1:0] equalized,
  input  logic                                          equalized_valid,
  input  logic                                          equalized_first,
  input  logic                                          load_first,
  input  logic                                          bank_select,
  input  logic [TABLE_ENTRIES*TABLE_W-1:0]              table_bank0,
  input  logic [TABLE_ENTRIES*TABLE_W-1:0]              table_bank1,

  output logic [TRIPLES_PER_WORD*STREAMS*2-1:0]         decisions,
  output logic [STREAMS*4-1:0]                          start_history,
  output logic [TRIPLES_PER_WORD*STREAMS*HISTORIES-1:0] error_signs,
  output logic                                          decisions_valid,
  output logic                                          decisions_first
);

  localparam int DIFF_W  = FFE_OUT_W + 1;
  localparam int ERROR_W = DIFF_W + 1;

  logic                          table_clk;
  logic [TABLE_ENTRIES*TABLE_W-1:0] table_entries;

  logic [1:0]                    slice_decision [STREAMS][TRIPLES_PER_WORD][HISTORIES];
  logic [HISTORIES-1:0]          slice_error    [STREAMS][TRIPLES_PER_WORD];
  logic                          slice_valid;
  logic                          slice_first;

  logic [5:0]                    resolved [STREAMS][HISTORIES];
  logic [5:0]                    ahead_next [STREAMS][HISTORIES];
  logic [HISTORIES-1:0]          ahead_error [STREAMS][TRIPLES_PER_WORD];
  logic                          ahead_valid;
  logic                          ahead_first;

  logic [3:0]                    history   [STREAMS];
  logic [3:0]                    selection [STREAMS];
  logic [5:0]                    chosen    [STREAMS];

  // Table of the block in flight. A copy of the selected bank, rather than a
  // select in front of the subtractors, keeps the slice stage free of a 384-load net.
  eq_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_entries <= bank_select ? table_bank1 : table_bank0;
  end

  // Subtract and slice for every history. Saturating the difference to eight bits
  // changes neither the slice nor the sign of the error, so it is left out.
  function automatic logic [2:0] slice_symbol(input logic signed [FFE_OUT_W-1:0] z,
                                              input logic signed [TABLE_W-1:0]   entry);
    logic signed [DIFF_W-1:0]  difference;
    logic signed [ERROR_W-1:0] error;
    logic [1:0]                decision;
    difference = DIFF_W'(z) - DIFF_W'(entry);
    if (difference < -DIFF_W'(16))
      decision = 2'd0;
    else if (difference < DIFF_W'(0))
      decision = 2'd1;
    else if (difference < DIFF_W'(16))
      decision = 2'd2;
    else
      decision = 2'd3;
    case (decision)
      2'd0:    error = ERROR_W'(difference) + ERROR_W'(24);
      2'd1:    error = ERROR_W'(difference) + ERROR_W'(8);
      2'd2:    error = ERROR_W'(difference) - ERROR_W'(8);
      default: error = ERROR_W'(difference) - ERROR_W'(24);
    endcase
    return {error[ERROR_W-1], decision};
  endfunction

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
        for (int h = 0; h < HISTORIES; h++) begin
          {slice_error[s][q][h], slice_decision[s][q][h]} <=
            slice_symbol($signed(equalized[FFE_OUT_W*(STREAMS*q + s) +: FFE_OUT_W]),
                         $signed(table_entries[TABLE_W*(HISTORIES*s + h) +: TABLE_W]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= 1'b0;
      slice_first <= 1'b0;
    end else begin
      slice_valid <= equalized_valid;
      slice_first <= equalized_first;
    end
  end

  // Look-ahead over the three symbols for every starting history {d[n-1], d[n-2]}.
  // An empty word maps each history onto itself, so the loop holds.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int h = 0; h < HISTORIES; h++) begin
        logic [1:0] d0;
        logic [1:0] d1;
        logic [1:0] d2;
        d0 = slice_decision[s][0][h];
        d1 = slice_decision[s][1][{d0, 2'(h >> 2)}];
        d2 = slice_decision[s][2][{d1, d0}];
        if (slice_valid)
          resolved[s][h] = {d2, d1, d0};
        else
          resolved[s][h] = {4'(h), 2'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    ahead_next  <= resolved;
    ahead_error <= slice_error;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_valid <= 1'b0;
      ahead_first <= 1'b0;
    end else begin
      ahead_valid <= slice_valid;
      ahead_first <= slice_first;
    end
  end

  // Decision loop
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      selection[s] = ahead_first ? 4'd0 : history[s];
      chosen[s]    = ahead_next[s][selection[s]];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      history[s] <= chosen[s][5:2];
    end
  end

  // Decisions with the history each stream started from
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
        decisions[2*(STREAMS*q + s) +: 2] <= chosen[s][2*q +: 2];
        error_signs[HISTORIES*(STREAMS*q + s) +: HISTORIES] <= ahead_error[s][q];
      end
      start_history[4*s +: 4] <= selection[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decisions_valid <= 1'b0;
      decisions_first <= 1'b0;
    end else begin
      decisions_valid <= ahead_valid;
      decisions_first <= ahead_first;
    end
  end

endmodule
