// Feed-forward equalizer, FFE_TAPS taps per stream over the cycle's three symbols and
// the previous ones. The taps and a zero delay line are loaded one stage ahead of the
// block's first word, so the words of the previous block finish with their own taps.
// Products are registered, then summed, rounded half-up and saturated to eight bits.
module eq_ffe
  import eq_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic                                          reset,

  input  logic [TRIPLES_PER_WORD*STREAMS*ROT_OUT_W-1:0] rotated,
  input  logic                                          rotated_valid,
  input  logic                                          rotated_first,
  input  logic                                          load_first,
  input  logic [STREAMS*FFE_TAPS*TAP_W-1:0]             taps,

  output logic                                          product_first,

  output logic [TRIPLES_PER_WORD*STREAMS*FFE_OUT_W-1:0] equalized,
  output logic                                          equalized_valid,
  output logic                                          equalized_first
);

  localparam int PRODUCT_W = ROT_OUT_W + TAP_W;
  localparam int SUM_W     = PRODUCT_W + 2;
  localparam int HISTORY   = FFE_TAPS - 1;

  logic                        tap_clk;
  logic [STREAMS*FFE_TAPS*TAP_W-1:0] tap_q;

  logic signed [ROT_OUT_W-1:0] sample  [STREAMS][HISTORY + TRIPLES_PER_WORD];
  logic signed [ROT_OUT_W-1:0] delayed [STREAMS][HISTORY];

  logic signed [PRODUCT_W-1:0] product [STREAMS][TRIPLES_PER_WORD][FFE_TAPS];
  logic                        product_valid;
  logic signed [SUM_W-1:0]     sum [STREAMS][TRIPLES_PER_WORD];

  // Taps of the block in flight
  eq_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_q <= taps;
  end

  // Delay line, cleared for the block's first word
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int m = 0; m < HISTORY; m++) begin
        if (load_first)
          delayed[s][m] <= '0;
        else if (rotated_valid)
          delayed[s][m] <= $signed(rotated[ROT_OUT_W*(STREAMS*(TRIPLES_PER_WORD - HISTORY + m) + s) +: ROT_OUT_W]);
      end
    end
  end

  // Samples oldest first: delay line, then the current word
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int m = 0; m < HISTORY; m++) begin
        sample[s][m] = delayed[s][m];
      end
      for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
        sample[s][HISTORY + q] = $signed(rotated[ROT_OUT_W*(STREAMS*q + s) +: ROT_OUT_W]);
      end
    end
  end

  // Products c[s][t] * r_s[n - t]
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
        for (int t = 0; t < FFE_TAPS; t++) begin
          product[s][q][t] <= $signed(tap_q[TAP_W*(FFE_TAPS*s + t) +: TAP_W]) * sample[s][HISTORY + q - t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= rotated_valid;
      product_first <= rotated_first;
    end
  end

  // Sum, round half-up, saturate
  function automatic logic [FFE_OUT_W-1:0] round_saturate(input logic signed [SUM_W-1:0] total);
    logic signed [SUM_W-1:0] shifted;
    shifted = (total + SUM_W'(16)) >>> 5;
    if (shifted > SUM_W'(2**(FFE_OUT_W-1) - 1))
      return FFE_OUT_W'(2**(FFE_OUT_W-1) - 1);
    else if (shifted < -SUM_W'(2**(FFE_OUT_W-1)))
      return FFE_OUT_W'(2**(FFE_OUT_W-1));
    else
      return shifted[FFE_OUT_W-1:0];
  endfunction

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
        sum[s][q] = '0;
        for (int t = 0; t < FFE_TAPS; t++) begin
          sum[s][q] = sum[s][q] + SUM_W'(product[s][q][t]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
        equalized[FFE_OUT_W*(STREAMS*q + s) +: FFE_OUT_W] <= round_saturate(sum[s][q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      equalized_valid <= 1'b0;
      equalized_first <= 1'b0;
    end else begin
      equalized_valid <= product_valid;
      equalized_first <= product_first;
    end
  end

endmodule
