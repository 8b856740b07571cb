// Adaptation engine: holds the angles and taps, builds one coefficient set per started block and
// sends it with the DFE table words. Block events are counted, never cycles: at the start of block n
// the set for n+1 is built from the committed shadow, from the precomputed candidate that carries
// the update of block n-D+1, or from the unchanged state. Between events the next candidate and its
// matrix are computed from the buffered sums, so an event only swaps registers.
module eq_adapt_engine
  import eq_pkg::*;
#(
  parameter int UPDATE_DELAY  = 13,
  parameter int FRACTION_BITS = 4
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // Slot scheduler
  input  logic                             block_start,
  input  logic [31:0]                      block_number,
  output logic                             set_ready,
  output logic                             input_enable,

  // Sums words from the collector
  input  logic                             sums_valid,
  input  logic [SUMS_W-1:0]                sums_data,
  input  logic [7:0]                       sums_block,

  // Committed shadow
  input  logic                             shadow_pending,
  input  logic                             shadow_rot_en,
  input  logic                             shadow_ffe_en,
  input  logic [STEP_W-1:0]                shadow_step_rot,
  input  logic [STEP_W-1:0]                shadow_step_ffe,
  input  logic [3*ANGLE_W-1:0]             shadow_angles,
  input  logic [STREAMS*FFE_TAPS*TAP_W-1:0] shadow_taps,
  input  logic [TABLE_ENTRIES*TABLE_W-1:0] shadow_table,
  output logic                             shadow_take,
  output logic                             standby_free,

  // Status
  output logic [31:0]                      blocks_started,
  output logic [31:0]                      commit_block,
  output logic [3*ANGLE_W-1:0]             angles_now,

  output logic [BC_W-1:0]                  bc_word
);

  localparam int TAP_COUNT    = STREAMS * FFE_TAPS;
  localparam int FINE_ANGLE_W = ANGLE_W + FRACTION_BITS;
  localparam int FINE_TAP_W   = TAP_W + FRACTION_BITS;
  localparam int MATRIX_W     = 9 * ROT_COEF_W;
  localparam int SIGNS_W      = 2 * (TAP_COUNT + 3);
  // Sums wait here from their return to their release, at most D-2 blocks, so D may not exceed 18
  localparam int SUMS_DEPTH   = 16;
  localparam int AGE_W        = $clog2(UPDATE_DELAY);
  localparam int BANK_TAG_W   = 8;

  localparam logic [AGE_W-1:0]    AGE_FULL     = AGE_W'(UPDATE_DELAY - 1);
  localparam logic [MATRIX_W-1:0] IDENTITY     = {6'd16, 6'd0, 6'd0, 6'd0, 6'd16, 6'd0, 6'd0, 6'd0, 6'd16};

  typedef logic [FINE_ANGLE_W-1:0]       fine_angle_t;
  typedef logic signed [FINE_TAP_W-1:0]  fine_tap_t;

  typedef enum logic [2:0] {
    INIT_TABLE,
    SENDING,
    RUNNING,
    HOLDING,
    WAITING
  } phase_t;

  // Sign-sign steps, in units of the fraction LSB
  function automatic fine_angle_t step_angle(input fine_angle_t angle, input logic [1:0] code,
                                             input logic [STEP_W-1:0] step);
    fine_angle_t delta;
    delta = FINE_ANGLE_W'(step);
    if (!code[0]) begin
      return angle;
    end else if (code[1]) begin
      return angle - delta;
    end else begin
      return angle + delta;
    end
  endfunction

  function automatic fine_tap_t step_tap(input fine_tap_t tap, input logic [1:0] code,
                                         input logic [STEP_W-1:0] step);
    logic signed [FINE_TAP_W:0] wide;
    logic signed [FINE_TAP_W:0] delta;
    delta = (FINE_TAP_W + 1)'(step);
    wide  = (FINE_TAP_W + 1)'(tap);
    if (code[0]) begin
      wide = code[1] ? wide + delta : wide - delta;
    end
    if (wide > (FINE_TAP_W + 1)'((1 <<< (FINE_TAP_W - 1)) - 1)) begin
      return {1'b0, {(FINE_TAP_W - 1){1'b1}}};
    end else if (wide < -(FINE_TAP_W + 1)'(1 <<< (FINE_TAP_W - 1))) begin
      return {1'b1, {(FINE_TAP_W - 1){1'b0}}};
    end else begin
      return wide[FINE_TAP_W-1:0];
    end
  endfunction

  // Engine state
  phase_t                     phase;
  fine_angle_t                theta [3];
  fine_tap_t                  taps [TAP_COUNT];
  logic [STEP_W-1:0]          step_rot;
  logic [STEP_W-1:0]          step_ffe;
  logic                       rot_en;
  logic                       ffe_en;
  logic                       active_bank;
  logic [MATRIX_W-1:0]        matrix;
  logic [AGE_W-1:0]           age;
  logic [4:0]                 next_release;
  logic                       block_seen;
  logic                       hold_count;
  logic                       send_go;
  logic                       init_table_pending;

  // Candidate and shadow progress
  fine_angle_t                cand_theta [3];
  fine_tap_t                  cand_taps [TAP_COUNT];
  logic [MATRIX_W-1:0]        cand_matrix;
  logic                       cand_valid;
  logic                       cand_busy;
  logic                       cand_launch;
  logic                       cand_abort;
  logic [MATRIX_W-1:0]        shadow_matrix;
  logic                       shadow_matrix_done;
  logic                       shadow_busy;
  logic                       shadow_table_sent;

  // Table bank use
  logic [BANK_TAG_W-1:0]      bank_last [2];
  logic [1:0]                 bank_done;

  // Sums buffer
  logic [SUMS_DEPTH-1:0]      sums_present;
  logic [SUMS_DEPTH-1:0]      sums_tag;
  logic [SIGNS_W-1:0]         sums_signs [SUMS_DEPTH];

  // Matrix unit and broadcast handshakes
  logic                       unit_start;
  logic                       unit_busy;
  logic                       unit_done;
  logic [3*ANGLE_W-1:0]       unit_angles;
  logic [MATRIX_W-1:0]        unit_matrix;
  logic                       set_done;
  logic                       table_done;
  logic [SET_W-1:0]           set_data;

  // Event decision
  logic shadow_ready;
  logic release_due;
  logic event_now;
  logic event_take;
  logic event_release;
  logic event_stall;
  logic event_plain;
  logic hold_take;
  logic wait_release;
  logic take;
  logic release_now;
  logic init_send;

  assign shadow_ready  = shadow_pending && shadow_matrix_done && shadow_table_sent;
  assign release_due   = age == AGE_FULL;
  assign event_now     = block_start && (phase == RUNNING || phase == HOLDING);
  assign event_take    = event_now && shadow_ready;
  assign event_release = event_now && !shadow_ready && release_due && cand_valid;
  assign event_stall   = event_now && !shadow_ready && release_due && !cand_valid;
  assign event_plain   = event_now && !shadow_ready && !release_due;
  assign hold_take     = phase == HOLDING && !block_start && !hold_count;
  assign wait_release  = phase == WAITING && cand_valid;
  assign take          = event_take || hold_take;
  assign release_now   = event_release || wait_release;
  assign init_send     = phase == INIT_TABLE && !init_table_pending;
  assign shadow_take   = take;
  assign standby_free  = bank_done[!active_bank];

  logic [31:0] blocks_next;
  assign blocks_next = blocks_started + 32'd1;

  // Phase and handshakes
  always_ff @(posedge clk) begin
    if (reset) begin
      phase              <= INIT_TABLE;
      set_ready          <= 1'b0;
      input_enable       <= 1'b0;
      hold_count         <= 1'b0;
      send_go            <= 1'b0;
      init_table_pending <= 1'b1;
      shadow_table_sent  <= 1'b0;
      block_seen         <= 1'b0;
      blocks_started     <= '0;
    end else begin
      send_go <= init_send || take || release_now || event_plain;

      if (table_done) begin
        init_table_pending <= 1'b0;
        shadow_table_sent  <= !init_table_pending;
      end else if (take) begin
        shadow_table_sent <= 1'b0;
      end

      if (event_now) begin
        block_seen     <= 1'b1;
        blocks_started <= blocks_next;
      end

      case (phase)
        INIT_TABLE: begin
          if (init_send) begin
            phase <= SENDING;
          end
        end
        SENDING: begin
          if (set_done) begin
            phase        <= RUNNING;
            set_ready    <= 1'b1;
            input_enable <= 1'b1;
          end
        end
        RUNNING: begin
          if (event_now) begin
            phase     <= event_stall ? WAITING : SENDING;
            set_ready <= 1'b0;
          end else if (!block_seen && shadow_ready) begin
            // A scheduler may still start block 0 in the cycle after set_ready falls
            phase      <= HOLDING;
            set_ready  <= 1'b0;
            hold_count <= 1'b1;
          end
        end
        HOLDING: begin
          hold_count <= 1'b0;
          if (event_now || hold_take) begin
            phase <= SENDING;
          end
        end
        WAITING: begin
          if (wait_release) begin
            phase <= SENDING;
          end
        end
        default: begin
          phase <= INIT_TABLE;
        end
      endcase
    end
  end

  // Engine state
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < 3; p++) begin
        theta[p] <= '0;
      end
      for (int i = 0; i < TAP_COUNT; i++) begin
        taps[i] <= (i % FFE_TAPS == 0) ? fine_tap_t'(32 <<< FRACTION_BITS) : '0;
      end
      step_rot     <= '0;
      step_ffe     <= '0;
      rot_en       <= 1'b0;
      ffe_en       <= 1'b0;
      active_bank  <= 1'b0;
      matrix       <= IDENTITY;
      age          <= '0;
      next_release <= '0;
      commit_block <= '0;
    end else if (take) begin
      for (int p = 0; p < 3; p++) begin
        theta[p] <= {shadow_angles[ANGLE_W*p +: ANGLE_W], {FRACTION_BITS{1'b0}}};
      end
      for (int i = 0; i < TAP_COUNT; i++) begin
        taps[i] <= {shadow_taps[TAP_W*i +: TAP_W], {FRACTION_BITS{1'b0}}};
      end
      step_rot     <= shadow_step_rot;
      step_ffe     <= shadow_step_ffe;
      rot_en       <= shadow_rot_en;
      ffe_en       <= shadow_ffe_en;
      active_bank  <= !active_bank;
      matrix       <= shadow_matrix;
      age          <= '0;
      next_release <= event_now ? blocks_next[4:0] : blocks_started[4:0];
      commit_block <= event_now ? blocks_next : blocks_started;
    end else if (release_now) begin
      theta        <= cand_theta;
      taps         <= cand_taps;
      matrix       <= cand_matrix;
      next_release <= next_release + 5'd1;
    end else if (event_plain) begin
      age <= age + 1'b1;
    end
  end

  // Bank use: a bank is free once the sums word of the last block that selected it is back
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_last[0] <= '0;
      bank_last[1] <= '0;
      bank_done    <= 2'b10;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (sums_valid && sums_block[BANK_TAG_W-1:0] == bank_last[b]) begin
          bank_done[b] <= 1'b1;
        end
      end
      if (hold_take) begin
        bank_done[active_bank] <= 1'b1;
      end
      if (send_go) begin
        bank_last[active_bank] <= blocks_started[BANK_TAG_W-1:0];
        bank_done[active_bank] <= 1'b0;
      end
    end
  end

  // Sums buffer, one entry per block modulo its depth
  logic [SIGNS_W-1:0] sums_in;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int t = 0; t < FFE_TAPS; t++) begin
        sums_in[2*(FFE_TAPS*s+t) +: 2] = sums_data[2*(SET_MAX_TAPS*s+t) +: 2];
      end
    end
    sums_in[2*TAP_COUNT +: 6] = sums_data[24 +: 6];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sums_present <= '0;
      sums_tag     <= '0;
    end else if (sums_valid) begin
      sums_present[sums_block[3:0]] <= 1'b1;
      sums_tag[sums_block[3:0]]     <= sums_block[4];
    end
  end

  for (genvar e = 0; e < SUMS_DEPTH; e++) begin : g_sums
    logic entry_clk;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (sums_valid && sums_block[3:0] == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [SIGNS_W-1:0] signs;

    always_ff @(posedge entry_clk) begin
      signs <= sums_in;
    end

    assign sums_signs[e] = signs;
  end

  // Candidate: state plus the update of the block whose release comes next
  logic               cand_sums_ok;
  logic               shadow_wants;
  logic               unit_idle;
  logic               shadow_start;
  logic               cand_start;
  logic [SIGNS_W-1:0] release_signs;

  assign cand_sums_ok  = sums_present[next_release[3:0]] && sums_tag[next_release[3:0]] == next_release[4];
  assign release_signs = sums_signs[next_release[3:0]];
  assign shadow_wants  = shadow_pending && !shadow_matrix_done;
  assign unit_idle     = !cand_busy && !shadow_busy;
  assign shadow_start  = shadow_wants && unit_idle;
  assign cand_start    = release_due && !cand_valid && unit_idle && !shadow_wants && cand_sums_ok
                         && !block_start && phase != HOLDING;

  always_ff @(posedge clk) begin
    if (cand_start) begin
      for (int p = 0; p < 3; p++) begin
        cand_theta[p] <= rot_en ? step_angle(theta[p], release_signs[2*TAP_COUNT+2*p +: 2], step_rot)
                                : theta[p];
      end
      for (int i = 0; i < TAP_COUNT; i++) begin
        cand_taps[i] <= ffe_en ? step_tap(taps[i], release_signs[2*i +: 2], step_ffe) : taps[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid         <= 1'b0;
      cand_busy          <= 1'b0;
      cand_launch        <= 1'b0;
      cand_abort         <= 1'b0;
      shadow_busy        <= 1'b0;
      shadow_matrix_done <= 1'b0;
    end else begin
      cand_launch <= cand_start;

      if (cand_start) begin
        cand_busy <= 1'b1;
      end
      if (shadow_start) begin
        shadow_busy <= 1'b1;
      end

      if (unit_done && shadow_busy) begin
        shadow_busy        <= 1'b0;
        shadow_matrix_done <= 1'b1;
      end else if (take) begin
        shadow_matrix_done <= 1'b0;
      end

      if (unit_done && !shadow_busy) begin
        cand_busy  <= 1'b0;
        cand_abort <= 1'b0;
        cand_valid <= !cand_abort && !take;
      end else if (take || release_now) begin
        cand_valid <= 1'b0;
        cand_abort <= cand_busy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_done) begin
      if (shadow_busy) begin
        shadow_matrix <= unit_matrix;
      end else begin
        cand_matrix <= unit_matrix;
      end
    end
  end

  // Matrix unit, shared by shadow and candidate
  assign unit_start = cand_launch || shadow_start;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      unit_angles[ANGLE_W*p +: ANGLE_W] = cand_launch ? cand_theta[p][FINE_ANGLE_W-1 -: ANGLE_W]
                                                      : shadow_angles[ANGLE_W*p +: ANGLE_W];
    end
  end

  eq_rotation_matrix u_matrix (
    .clk    (clk),
    .reset  (reset),
    .start  (unit_start),
    .angles (unit_angles),
    .busy   (unit_busy),
    .done   (unit_done),
    .matrix (unit_matrix)
  );

  // Coefficient set of the next block
  always_comb begin
    set_data                   = '0;
    set_data[MATRIX_W-1:0]     = matrix;
    for (int s = 0; s < STREAMS; s++) begin
      for (int t = 0; t < FFE_TAPS; t++) begin
        set_data[SET_TAPS_LSB + TAP_W*(SET_MAX_TAPS*s+t) +: TAP_W] = taps[FFE_TAPS*s+t][FINE_TAP_W-1 -: TAP_W];
      end
    end
    set_data[SET_BANK]         = active_bank;
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      angles_now[ANGLE_W*p +: ANGLE_W] = theta[p][FINE_ANGLE_W-1 -: ANGLE_W];
    end
  end

  eq_broadcast u_broadcast (
    .clk           (clk),
    .reset         (reset),
    .set_go        (send_go),
    .set_data      (set_data),
    .set_done      (set_done),
    .table_request (init_table_pending || (shadow_pending && !shadow_table_sent)),
    .table_zero    (init_table_pending),
    .table_bank    (init_table_pending ? 1'b0 : !active_bank),
    .table_data    (shadow_table),
    .table_done    (table_done),
    .bc_word       (bc_word)
  );

  // Checks
  assert property (@(posedge clk) disable iff (reset !== 1'b0) block_start |-> set_ready || phase == HOLDING);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) block_start |-> block_number == blocks_started);
  // A release that finds no candidate stalls the next set; the model's D should never let it happen
  assert property (@(posedge clk) disable iff (reset !== 1'b0) event_now && release_due && !shadow_ready |-> cand_valid);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) send_go |-> !set_done);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) unit_start |-> !unit_busy);

endmodule
