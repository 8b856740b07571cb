// 3x3 polarization rotation of three triples per cycle.
// The word is registered once more before the products, because the coefficient
// snapshot is taken when the block's first word sits in the lane register and is
// valid one cycle later. Products are registered, then summed, rounded half-up and
// saturated to seven bits.
module eq_rotation
  import eq_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,

  input  logic [FEED_DATA_W-1:0]                      word,
  input  logic                                        word_valid,
  input  logic                                        word_first,
  input  logic [STREAMS*STREAMS*ROT_COEF_W-1:0]       coefficients,

  output logic                                        product_first,

  output logic [TRIPLES_PER_WORD*STREAMS*ROT_OUT_W-1:0] rotated,
  output logic                                        rotated_valid,
  output logic                                        rotated_first
);

  localparam int PRODUCT_W = SYMBOL_W + ROT_COEF_W;
  localparam int SUM_W     = PRODUCT_W + 2;

  logic [FEED_DATA_W-1:0]      input_data;
  logic                        input_valid;
  logic                        input_first;

  logic signed [PRODUCT_W-1:0] product [TRIPLES_PER_WORD][STREAMS][STREAMS];
  logic                        product_valid;

  // Input register
  always_ff @(posedge clk) begin
    input_data <= word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_valid <= word_valid;
      input_first <= word_valid & word_first;
    end
  end

  // Products R[j][k] * x_k
  always_ff @(posedge clk) begin
    for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
      for (int j = 0; j < STREAMS; j++) begin
        for (int k = 0; k < STREAMS; k++) begin
          product[q][j][k] <= $signed(coefficients[ROT_COEF_W*(STREAMS*j + k) +: ROT_COEF_W])
                            * $signed(input_data[SYMBOL_W*(STREAMS*q + k) +: SYMBOL_W]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= input_valid;
      product_first <= input_first;
    end
  end

  // Sum, round half-up, saturate
  function automatic logic [ROT_OUT_W-1:0] round_saturate(input logic signed [SUM_W-1:0] total);
    logic signed [SUM_W-1:0] shifted;
    shifted = (total + SUM_W'(8)) >>> 4;
    if (shifted > SUM_W'(2**(ROT_OUT_W-1) - 1))
      return ROT_OUT_W'(2**(ROT_OUT_W-1) - 1);
    else if (shifted < -SUM_W'(2**(ROT_OUT_W-1)))
      return ROT_OUT_W'(2**(ROT_OUT_W-1));
    else
      return shifted[ROT_OUT_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int q = 0; q < TRIPLES_PER_WORD; q++) begin
      for (int j = 0; j < STREAMS; j++) begin
        rotated[ROT_OUT_W*(STREAMS*q + j) +: ROT_OUT_W] <= round_saturate(SUM_W'(product[q][j][0])
                                                                        + SUM_W'(product[q][j][1])
                                                                        + SUM_W'(product[q][j][2]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotated_valid <= 1'b0;
      rotated_first <= 1'b0;
    end else begin
      rotated_valid <= product_valid;
      rotated_first <= product_first;
    end
  end

endmodule
