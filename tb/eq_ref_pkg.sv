// Block-level reference model of belitung_eq for the testbench
package eq_ref_pkg;

  import eq_pkg::FFE_TAPS;

  // Figures fixed by the specification. Input cycles count from the first clk edge at which
  // rst_n is sampled high (edge 1 there, 0 here), register cycles likewise from cfg_rst_n.
  localparam int ADAPT_DELAY = 13;
  localparam int FIRST_INPUT_CYCLE = 46;
  localparam int RESET_OUTPUT_CYCLES = 2;
  localparam int FIRST_ACK_EDGE = 6;
  localparam int FULL_RATE_OVERFLOW_CYCLE = 4610;

  // The core leaves reset at edge 3 and holds it for 32 cycles, so it answers from edge 36
  localparam int CORE_ANSWER_EDGE = 36;

  // A commit copied at once: the request level rises at the registering edge or the next one,
  // crosses two clk stages and is copied well within one cfg_clk cycle, and the acknowledge
  // crosses two cfg_clk stages before the port raises cfg_ack. That is four edges at most, one
  // less than the planned figure of about five.
  localparam int COMMIT_ACK_EDGES = 4;

  // Start of block 431, the last one stored after the overflow above, from the model's schedule
  localparam int FULL_RATE_LAST_START_CYCLE = 4763;

  // Register map
  localparam logic [15:0] REG_ID             = 16'h000;
  localparam logic [15:0] REG_CTRL           = 16'h001;
  localparam logic [15:0] REG_ANGLES         = 16'h002;
  localparam logic [15:0] REG_COMMIT         = 16'h003;
  localparam logic [15:0] REG_STATUS         = 16'h008;
  localparam logic [15:0] REG_COMMIT_BLOCK   = 16'h009;
  localparam logic [15:0] REG_BLOCKS_STARTED = 16'h00A;
  localparam logic [15:0] REG_ANGLES_NOW     = 16'h00B;
  localparam logic [15:0] REG_TAP            = 16'h010;
  localparam logic [15:0] REG_TABLE          = 16'h040;
  localparam logic [31:0] ID_VALUE           = 32'h4245_5130;

  localparam int BLOCK_TRIPLES = 264;
  localparam int UNITS = 32;
  localparam int MAX_TAPS = 4;

  // Everything a commit copies, and the engine state of one block
  typedef struct packed {
    logic [2:0][7:0]       angle;
    logic [2:0][3:0][6:0]  tap;
    logic [2:0][15:0][7:0] dfe;
    logic [2:0]            step_rot;
    logic [2:0]            step_ffe;
    logic                  rot_en;
    logic                  ffe_en;
  } eq_config_t;

  // Engine state: angles and taps with four fraction bits
  localparam int FRACTION_BITS = 4;

  typedef struct packed {
    logic [2:0][11:0]      angle;
    logic [2:0][3:0][10:0] tap;
    eq_config_t            settings;
  } eq_state_t;

  typedef logic [8:0][5:0] eq_matrix_t;
  typedef logic [BLOCK_TRIPLES-1:0][17:0] eq_block_input_t;
  typedef logic [UNITS-1:0][47:0] eq_block_units_t;

  function automatic eq_config_t default_config();
    eq_config_t c;
    c = '0;
    for (int s = 0; s < 3; s++)
      c.tap[s][0] = 7'd32;
    return c;
  endfunction

  // Fixed-point helpers
  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int slice_level(int value);
    if (value < -16)
      return 0;
    if (value < 0)
      return 1;
    if (value < 16)
      return 2;
    return 3;
  endfunction

  function automatic int level(int decision);
    case (decision)
      0: return -24;
      1: return -8;
      2: return 8;
      default: return 24;
    endcase
  endfunction

  function automatic int sign(int value);
    return (value < 0) ? -1 : 1;
  endfunction

  function automatic logic [1:0] sign_code(int total);
    if (total == 0)
      return 2'b00;
    return (total > 0) ? 2'b01 : 2'b11;
  endfunction

  function automatic int code_value(logic [1:0] code);
    case (code)
      2'b01: return 1;
      2'b11: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [1:0] gray(int decision);
    logic [1:0] d;
    d = decision[1:0];
    return {d[1], d[1] ^ d[0]};
  endfunction

  // Trig table, Q6
  function automatic int trig_cos(int angle);
    real theta;
    theta = 2.0 * 3.14159265358979323846 * real'(angle) / 256.0;
    return $rtoi($floor(64.0 * $cos(theta) + 0.5));
  endfunction

  function automatic int trig_sin(int angle);
    real theta;
    theta = 2.0 * 3.14159265358979323846 * real'(angle) / 256.0;
    return $rtoi($floor(64.0 * $sin(theta) + 0.5));
  endfunction

  // Rotation matrix Gz(gamma) Gy(beta) Gx(alpha), Q18 rounded to Q4
  function automatic eq_matrix_t rotation_matrix(logic [2:0][7:0] angle);
    longint g [3][3][3];
    longint inner [3][3];
    longint exact;
    int plane_j [3];
    int plane_k [3];
    eq_matrix_t m;
    plane_j = '{1, 0, 0};
    plane_k = '{2, 2, 1};
    for (int p = 0; p < 3; p++) begin
      int c;
      int s;
      c = trig_cos(int'(angle[p]));
      s = trig_sin(int'(angle[p]));
      for (int i = 0; i < 3; i++)
        for (int k = 0; k < 3; k++)
          g[p][i][k] = (i == k) ? 64 : 0;
      g[p][plane_j[p]][plane_j[p]] = c;
      g[p][plane_j[p]][plane_k[p]] = -s;
      g[p][plane_k[p]][plane_j[p]] = s;
      g[p][plane_k[p]][plane_k[p]] = c;
    end
    for (int i = 0; i < 3; i++)
      for (int k = 0; k < 3; k++) begin
        inner[i][k] = 0;
        for (int t = 0; t < 3; t++)
          inner[i][k] += g[1][i][t] * g[0][t][k];
      end
    for (int i = 0; i < 3; i++)
      for (int k = 0; k < 3; k++) begin
        exact = 0;
        for (int t = 0; t < 3; t++)
          exact += g[2][i][t] * inner[t][k];
        m[3*i+k] = 6'(saturate(round_shift(exact, 14), 6));
      end
    return m;
  endfunction

  // One block of 264 triples (8 of overlap first) with one coefficient set
  function automatic void run_block(input eq_block_input_t x, input eq_config_t c,
                                    output eq_block_units_t units, output logic [29:0] sums);
    eq_matrix_t m;
    int r [BLOCK_TRIPLES][3];
    int z [BLOCK_TRIPLES][3];
    int d [BLOCK_TRIPLES][3];
    int e [BLOCK_TRIPLES][3];
    int ffe_sum [3][MAX_TAPS];
    int rot_sum [3];
    int plane_j [3];
    int plane_k [3];
    plane_j = '{1, 0, 0};
    plane_k = '{2, 2, 1};
    m = rotation_matrix(c.angle);

    // rotation
    for (int n = 0; n < BLOCK_TRIPLES; n++)
      for (int j = 0; j < 3; j++) begin
        longint total;
        total = 0;
        for (int k = 0; k < 3; k++)
          total += longint'($signed(m[3*j+k])) * longint'($signed(x[n][6*k +: 6]));
        r[n][j] = int'(saturate(round_shift(total, 4), 7));
      end

    // feed-forward, zero delay line at the first word
    for (int n = 0; n < BLOCK_TRIPLES; n++)
      for (int s = 0; s < 3; s++) begin
        longint total;
        total = 0;
        for (int t = 0; t < FFE_TAPS; t++)
          if (n - t >= 0)
            total += longint'($signed(c.tap[s][t])) * longint'(r[n-t][s]);
        z[n][s] = int'(saturate(round_shift(total, 5), 8));
      end

    // decision feedback
    for (int s = 0; s < 3; s++) begin
      int history;
      history = 0;
      for (int n = 0; n < BLOCK_TRIPLES; n++) begin
        int v;
        v = int'(saturate(longint'(z[n][s]) - longint'($signed(c.dfe[s][history])), 8));
        d[n][s] = slice_level(v);
        e[n][s] = v - level(d[n][s]);
        history = (d[n][s] << 2) | (history >> 2);
      end
    end

    // correlation sums over the block's own symbols
    for (int s = 0; s < 3; s++)
      for (int t = 0; t < MAX_TAPS; t++)
        ffe_sum[s][t] = 0;
    for (int p = 0; p < 3; p++)
      rot_sum[p] = 0;
    for (int n = 8; n < BLOCK_TRIPLES; n++) begin
      for (int s = 0; s < 3; s++)
        for (int t = 0; t < FFE_TAPS; t++)
          ffe_sum[s][t] += sign(e[n][s]) * ((n - t >= 0) ? sign(r[n-t][s]) : 1);
      for (int p = 0; p < 3; p++)
        rot_sum[p] += sign(e[n][plane_j[p]]) * sign(r[n][plane_k[p]])
                    - sign(e[n][plane_k[p]]) * sign(r[n][plane_j[p]]);
    end
    sums = '0;
    for (int s = 0; s < 3; s++)
      for (int t = 0; t < FFE_TAPS; t++)
        sums[2*(4*s+t) +: 2] = sign_code(ffe_sum[s][t]);
    for (int p = 0; p < 3; p++)
      sums[24 + 2*p +: 2] = sign_code(rot_sum[p]);

    // Gray units
    units = '0;
    for (int u = 0; u < UNITS; u++)
      for (int q = 0; q < 8; q++)
        for (int s = 0; s < 3; s++)
          units[u][6*q + 2*s +: 2] = gray(d[8 + 8*u + q][s]);
  endfunction

  // Engine state at the first block of a commit, fractions zero
  function automatic eq_state_t commit_state(eq_config_t c);
    eq_state_t state;
    state.settings = c;
    for (int p = 0; p < 3; p++)
      state.angle[p] = {c.angle[p], 4'b0000};
    for (int s = 0; s < 3; s++)
      for (int t = 0; t < MAX_TAPS; t++)
        state.tap[s][t] = {c.tap[s][t], 4'b0000};
    return state;
  endfunction

  // Coefficients that a block runs with
  function automatic eq_config_t coarse(eq_state_t state);
    eq_config_t c;
    c = state.settings;
    for (int p = 0; p < 3; p++)
      c.angle[p] = state.angle[p][11:4];
    for (int s = 0; s < 3; s++)
      for (int t = 0; t < MAX_TAPS; t++)
        c.tap[s][t] = state.tap[s][t][10:4];
    return c;
  endfunction

  // Sign-sign update from one block's sums word, in fraction steps
  function automatic eq_state_t adapt(eq_state_t state, logic [29:0] sums);
    eq_state_t next;
    next = state;
    if (state.settings.rot_en)
      for (int p = 0; p < 3; p++)
        next.angle[p] = 12'(int'(state.angle[p]) + int'(state.settings.step_rot) * code_value(sums[24 + 2*p +: 2]));
    if (state.settings.ffe_en)
      for (int s = 0; s < 3; s++)
        for (int t = 0; t < FFE_TAPS; t++)
          next.tap[s][t] = 11'(saturate(longint'($signed(state.tap[s][t]))
                                        - longint'(state.settings.step_ffe) * code_value(sums[2*(4*s+t) +: 2]), 11));
    return next;
  endfunction

  // Register images of the committed fields
  function automatic logic [31:0] control_word(eq_config_t c);
    logic [31:0] word;
    word = '0;
    word[0] = c.rot_en;
    word[1] = c.ffe_en;
    word[6:4] = c.step_rot;
    word[10:8] = c.step_ffe;
    return word;
  endfunction

  function automatic logic [31:0] angles_word(logic [2:0][7:0] angle);
    return {8'h00, angle[2], angle[1], angle[0]};
  endfunction

  // Input stream of one core reset period, its commits and its expected FEC words
  class eq_stream_model;
    logic [17:0] triple [$];
    int commit_block [$];
    eq_config_t commit_config [$];
    eq_state_t state [$];
    logic [29:0] sums [$];
    logic [47:0] unit [$];
    int last_block;
    int next_word;
    int pending_commits;
    logic [431:0] early_word [$];
    int early_cycle [$];

    function new();
      commit_block.push_back(0);
      commit_config.push_back(default_config());
      last_block = -1;
      next_word = 0;
      pending_commits = 0;
    endfunction

    function void add_word(logic [431:0] word);
      for (int i = 0; i < 24; i++)
        triple.push_back(word[18*i +: 18]);
    endfunction

    function void add_early(logic [431:0] word, int when);
      early_word.push_back(word);
      early_cycle.push_back(when);
    endfunction

    function int complete_blocks();
      return triple.size() / 256;
    endfunction

    function int computed_blocks();
      return state.size();
    endfunction

    // A commit whose first block is 0 replaces the reset defaults
    function void add_commit(int first, eq_config_t c);
      if (first == 0 && commit_block.size() == 1) begin
        commit_config[0] = c;
        return;
      end
      commit_block.push_back(first);
      commit_config.push_back(c);
    endfunction

    function int last_commit_block();
      return commit_block[commit_block.size() - 1];
    endfunction

    function eq_state_t state_for(int n);
      int k;
      k = 0;
      for (int i = 0; i < commit_block.size(); i++)
        if (commit_block[i] <= n)
          k = i;
      if (n < commit_block[k] + ADAPT_DELAY)
        return commit_state(commit_config[k]);
      return adapt(state[n-1], sums[n-ADAPT_DELAY]);
    endfunction

    function void compute_next();
      int n;
      eq_block_input_t x;
      eq_block_units_t u;
      logic [29:0] s;
      eq_state_t c;
      n = state.size();
      c = state_for(n);
      for (int q = 0; q < BLOCK_TRIPLES; q++) begin
        int g;
        g = 256*n - 8 + q;
        x[q] = (g < 0) ? 18'd0 : triple[g];
      end
      run_block(x, coarse(c), u, s);
      state.push_back(c);
      sums.push_back(s);
      for (int i = 0; i < UNITS; i++)
        unit.push_back(u[i]);
    endfunction

    function int blocks_stored();
      return (last_block >= 0) ? last_block + 1 : complete_blocks();
    endfunction

    function int words_expected();
      if (last_block >= 0)
        return (UNITS*(last_block + 1) + 2) / 3;
      return UNITS*complete_blocks() / 3;
    endfunction

    // Last block that FEC word c needs computed
    function int word_block(int c);
      int b;
      b = (3*c + 2) / UNITS;
      if (last_block >= 0 && b > last_block)
        b = last_block;
      return b;
    endfunction

    function logic [47:0] expected_unit(int index);
      if (last_block >= 0 && index / UNITS > last_block)
        return '0;
      return unit[index];
    endfunction

    function logic [143:0] expected_word(int c);
      return {expected_unit(3*c + 2), expected_unit(3*c + 1), expected_unit(3*c)};
    endfunction
  endclass

  // Fixed-seed generator, the same in every simulator
  class eq_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction
  endclass

endpackage
