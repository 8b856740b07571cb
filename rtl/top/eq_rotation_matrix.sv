// Q4 rotation matrix Gz(gamma) * Gy(beta) * Gx(alpha) from three 8-bit angles.
// We expand the product by hand into fourteen partial products and run them two per cycle
// through one 8 x 14 and one 8 x 8 multiplier. Each entry is summed, rounded and saturated
// in the cycle after its products, so a job takes nine cycles from start to done.
module eq_rotation_matrix
  import eq_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      start,
  input  logic [3*ANGLE_W-1:0]      angles,
  output logic                      busy,
  output logic                      done,
  output logic [9*ROT_COEF_W-1:0]   matrix
);

  localparam int TRIG_W    = 8;
  localparam int PAIR_W    = 14;
  localparam int PRODUCT_W = TRIG_W + PAIR_W;
  localparam int EXACT_W   = 22;
  localparam int    STEPS     = 9;

  typedef logic signed [TRIG_W-1:0]    trig_t;
  typedef logic signed [PAIR_W-1:0]    pair_t;
  typedef logic signed [EXACT_W-1:0]   exact_t;
  typedef logic signed [ROT_COEF_W-1:0] coef_t;

  // Round half-up from Q18 to Q4 and saturate
  function automatic coef_t round_q18(input exact_t value);
    exact_t rounded;
    rounded = (value + exact_t'(1 <<< 13)) >>> 14;
    if (rounded > 31) begin
      return coef_t'(31);
    end else if (rounded < -32) begin
      return coef_t'(-32);
    end else begin
      return rounded[ROT_COEF_W-1:0];
    end
  endfunction

  // Cosine and sine of each angle
  trig_t cos_lookup [3];
  trig_t sin_lookup [3];

  for (genvar p = 0; p < 3; p++) begin : g_trig
    eq_trig_rom u_trig_rom (
      .angle  (angles[ANGLE_W*p +: ANGLE_W]),
      .cosine (cos_lookup[p]),
      .sine   (sin_lookup[p])
    );
  end

  trig_t ca;
  trig_t sa;
  trig_t cb;
  trig_t sb;
  trig_t cg;
  trig_t sg;

  // One-hot step, so the operand selects come straight from flops
  logic [STEPS-1:1] step;

  assign busy = |step;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else begin
      step <= {step[STEPS-2:1], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ca <= cos_lookup[0];
      sa <= sin_lookup[0];
      cb <= cos_lookup[1];
      sb <= sin_lookup[1];
      cg <= cos_lookup[2];
      sg <= sin_lookup[2];
    end
  end

  // Operands by step
  pair_t pair_1;
  pair_t pair_2;
  pair_t pair_3;
  pair_t pair_4;
  trig_t wide_left;
  pair_t wide_right;
  trig_t narrow_left;
  trig_t narrow_right;

  always_comb begin
    wide_left    = cg;
    wide_right   = PAIR_W'(cb);
    narrow_left  = sg;
    narrow_right = cb;
    case (1'b1)
      step[1]: begin
        wide_left    = sb;
        wide_right   = PAIR_W'(sa);
        narrow_left  = sb;
        narrow_right = ca;
      end
      step[2]: begin
        wide_left    = cb;
        wide_right   = PAIR_W'(sa);
        narrow_left  = cb;
        narrow_right = ca;
      end
      step[3]: begin
        wide_left    = cg;
        wide_right   = pair_1;
        narrow_left  = sg;
        narrow_right = ca;
      end
      step[4]: begin
        wide_left    = cg;
        wide_right   = pair_2;
        narrow_left  = sg;
        narrow_right = sa;
      end
      step[5]: begin
        wide_left    = sg;
        wide_right   = pair_1;
        narrow_left  = cg;
        narrow_right = ca;
      end
      step[6]: begin
        wide_left    = sg;
        wide_right   = pair_2;
        narrow_left  = cg;
        narrow_right = sa;
      end
      default: begin
      end
    endcase
  end

  logic signed [PRODUCT_W-1:0] wide_product;
  pair_t                       narrow_product;

  assign wide_product   = wide_left * wide_right;
  // Every narrow product is at most 64 x 64 in magnitude, so 14 bits hold it
  assign narrow_product = PAIR_W'(narrow_left * narrow_right);

  // Product registers
  logic signed [PRODUCT_W-1:0] wide_q;
  pair_t                       narrow_q;

  always_ff @(posedge clk) begin
    if (busy) begin
      case (1'b1)
        step[1]: begin
          pair_1 <= pair_t'(wide_product);
          pair_2 <= narrow_product;
        end
        step[2]: begin
          pair_3 <= pair_t'(wide_product);
          pair_4 <= narrow_product;
        end
        default: begin
          wide_q   <= wide_product;
          narrow_q <= narrow_product;
        end
      endcase
    end
  end

  // Sum, round and saturate
  exact_t wide_exact;
  exact_t narrow_exact;
  exact_t entry_sum;

  assign wide_exact   = EXACT_W'(wide_q);
  assign narrow_exact = EXACT_W'(narrow_q) <<< 6;

  always_comb begin
    if (step[5] || step[6]) begin
      entry_sum = narrow_exact - wide_exact;
    end else begin
      entry_sum = -wide_exact - narrow_exact;
    end
  end

  coef_t entry [9];

  always_ff @(posedge clk) begin
    if (busy) begin
      case (1'b1)
        step[4]: begin
          entry[1] <= round_q18(entry_sum);
          entry[6] <= round_q18(EXACT_W'(sb) <<< 12);
          entry[7] <= round_q18(EXACT_W'(pair_3) <<< 6);
          entry[8] <= round_q18(EXACT_W'(pair_4) <<< 6);
        end
        step[5]: entry[2] <= round_q18(entry_sum);
        step[6]: entry[4] <= round_q18(entry_sum);
        step[7]: entry[5] <= round_q18(entry_sum);
        default: begin
        end
      endcase
    end
  end

  // Last step: the first column's upper entries leave unregistered with done
  assign done = step[STEPS-1];

  always_comb begin
    for (int e = 0; e < 9; e++) begin
      if (e == 0) begin
        matrix[ROT_COEF_W*e +: ROT_COEF_W] = round_q18(EXACT_W'(wide_q) <<< 6);
      end else if (e == 3) begin
        matrix[ROT_COEF_W*e +: ROT_COEF_W] = round_q18(EXACT_W'(narrow_q) <<< 6);
      end else begin
        matrix[ROT_COEF_W*e +: ROT_COEF_W] = entry[e];
      end
    end
  end

endmodule
