`timescale 1ns/1ps

// Self-checking testbench of belitung_eq
module belitung_tb;

  import eq_pkg::FFE_TAPS;
  import eq_ref_pkg::*;

  localparam int MAX_ERRORS = 12;
  localparam int CFG_TIMEOUT = 1500;
  localparam int DRAIN_QUIET = 400;
  localparam int FIGURE_START = 264;
  localparam int FIGURE_WINDOW = 2640;

  typedef enum int {IDLE, FULL, LINE, GAPPY, SPARSE, VECTORS} input_mode_t;
  typedef enum int {CHANNEL, RANDOM, ZERO_OVERLAP, ZERO_EVEN_START} source_t;

  // Clocks
  real clk_period = 1.0;
  real cfg_period = 10.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  realtime cfg_first_edge = 3.7 + cfg_period / 2.0;

  initial begin
    #(3.7);
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // Device under test
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [431:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [143:0] fec_data;
  logic fec_valid;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  belitung_eq dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .fec_data  (fec_data),
    .fec_valid (fec_valid),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run state
  string test_name = "workload";
  string cases = "tests/cases";

  // Reset figures of the specification; plusargs may move them only to diagnose a failing run
  int first_input_cycle = FIRST_INPUT_CYCLE;
  int reset_output_cycles = RESET_OUTPUT_CYCLES;
  int overflow_cycle = FULL_RATE_OVERFLOW_CYCLE;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint cfg_cycle = 0;

  eq_stream_model segment [$];
  eq_config_t regs;
  eq_random data_rng;
  eq_random valid_rng;
  input_mode_t input_mode = IDLE;
  source_t source = CHANNEL;
  int pattern_count = 0;
  int burst_left = 0;
  bit burst_on = 1'b0;
  int previous_level [3];

  bit core_up = 1'b0;
  int since_release = -1;
  longint reset_assert_cycle = 1;
  int reset_segment = -1;
  longint last_output_cycle = 0;
  int accepted_words = 0;
  int next_segment_commits = 0;
  realtime release_time = 0.0;
  bit dropped_expected = 1'b0;

  // Output words waiting for the model
  int out_segment [$];
  logic [143:0] out_data [$];
  longint out_cycle [$];
  int out_available [$];
  int words_checked = 0;

  // Throughput window
  bit measure = 1'b0;
  longint first_output_cycle = -1;
  int window_words = 0;

  // Vector run
  logic [432:0] vector_input [$];
  logic [143:0] vector_fec [$];
  int vector_next = 0;
  int vector_checked = 0;
  bit vector_active = 1'b0;

  function automatic bit moved_figures();
    return first_input_cycle != FIRST_INPUT_CYCLE || reset_output_cycles != RESET_OUTPUT_CYCLES
        || overflow_cycle != FULL_RATE_OVERFLOW_CYCLE;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in run %s, stopped", errors, test_name);
      $finish;
    end
  endfunction

  function automatic eq_stream_model current();
    return segment[segment.size() - 1];
  endfunction

  // Stimulus
  function automatic logic [17:0] channel_triple();
    int mix [3][3];
    int now [3];
    logic [17:0] t;
    mix = '{'{26, 9, -5}, '{-8, 25, 10}, '{6, -10, 27}};
    for (int k = 0; k < 3; k++)
      now[k] = level(data_rng.below(4));
    for (int s = 0; s < 3; s++) begin
      int total;
      total = 0;
      for (int k = 0; k < 3; k++)
        total += mix[s][k] * (4*now[k] + previous_level[k]);
      total = (5 * total) >>> 9;
      total += data_rng.below(3) - 1;
      t[6*s +: 6] = 6'(saturate(total, 6));
    end
    for (int k = 0; k < 3; k++)
      previous_level[k] = now[k];
    return t;
  endfunction

  // The word driven now is taken at the next edge, so its first triple follows the ones taken so far
  function automatic logic [431:0] next_input_word();
    logic [431:0] word;
    int first;
    first = (core_up && segment.size() > 0) ? current().triple.size() : 0;
    for (int i = 0; i < 24; i++) begin
      if (source == ZERO_OVERLAP && (first + i) % 256 >= 256 - 8)
        word[18*i +: 18] = '0;
      else if (source == ZERO_EVEN_START && (first + i + 8) % 512 <= 8)
        word[18*i +: 18] = '0;
      else if (source == RANDOM)
        word[18*i +: 18] = 18'(data_rng.next());
      else
        word[18*i +: 18] = channel_triple();
    end
    return word;
  endfunction

  function automatic logic [431:0] noise_word();
    logic [431:0] word;
    for (int i = 0; i < 14; i++)
      word[32*i +: 32] = valid_rng.next();
    word[431:416] = 16'(valid_rng.next());
    return word;
  endfunction

  function automatic bit next_valid();
    case (input_mode)
      FULL: return 1'b1;
      LINE: return (pattern_count % 24) != 23;
      GAPPY: return (pattern_count % 24) < 20;
      SPARSE: begin
        if (burst_left == 0) begin
          burst_on = ~burst_on;
          burst_left = burst_on ? 1 + valid_rng.below(40) : 1 + valid_rng.below(70);
        end
        burst_left--;
        return burst_on;
      end
      VECTORS: return (vector_next < vector_input.size()) ? vector_input[vector_next][432] : 1'b0;
      default: return 1'b0;
    endcase
  endfunction

  // Output check against the model, in order
  function automatic void report_mismatch(int segment_index, int word,
                                          logic [143:0] expected, logic [143:0] seen, longint when);
    fail($sformatf("FEC word %0d of reset period %0d, seen at cycle %0d, differs from the model",
                   word, segment_index, when));
    for (int k = 0; k < 3; k++) begin
      int index;
      index = 3*word + k;
      if (expected[48*k +: 48] !== seen[48*k +: 48])
        $display("    block %0d unit %0d: expected %012h seen %012h", index / UNITS, index % UNITS,
                 expected[48*k +: 48], seen[48*k +: 48]);
    end
  endfunction

  // Which first accepted cycle would explain a wrong first FEC word
  function automatic void diagnose_first_input(eq_stream_model seg, logic [143:0] seen);
    for (int first = 0; first <= first_input_cycle + 40; first++) begin
      eq_stream_model trial;
      trial = new();
      trial.commit_config[0] = seg.commit_config[0];
      foreach (seg.early_word[i])
        if (seg.early_cycle[i] >= first)
          trial.add_word(seg.early_word[i]);
      if (trial.complete_blocks() == 0)
        break;
      trial.compute_next();
      if (trial.expected_word(0) === seen)
        $display("    the first FEC word fits input taken from edge %0d after the reset, the specification gives %0d",
                 first + 1, first_input_cycle + 1);
    end
  endfunction

  function automatic void check_outputs();
    while (out_data.size() > 0) begin
      eq_stream_model seg;
      int word;
      int block;
      logic [143:0] expected;
      seg = segment[out_segment[0]];
      word = seg.next_word;
      block = seg.word_block(word);
      if (seg.last_block >= 0 && word >= seg.words_expected()) begin
        if (word == seg.words_expected())
          fail($sformatf("FEC word %0d at cycle %0d comes after the last stored block %0d",
                         word, out_cycle[0], seg.last_block));
      end else if (block >= out_available[0]) begin
        fail($sformatf("FEC word %0d at cycle %0d needs block %0d, whose input was not complete then",
                       word, out_cycle[0], block));
      end else begin
        if (seg.computed_blocks() <= block && seg.pending_commits > 0)
          return;
        while (seg.computed_blocks() <= block)
          seg.compute_next();
        expected = seg.expected_word(word);
        if (expected !== out_data[0]) begin
          report_mismatch(out_segment[0], word, expected, out_data[0], out_cycle[0]);
          if (word == 0)
            diagnose_first_input(seg, out_data[0]);
        end
      end
      seg.next_word++;
      words_checked++;
      void'(out_segment.pop_front());
      void'(out_data.pop_front());
      void'(out_cycle.pop_front());
      void'(out_available.pop_front());
    end
  endfunction

  // Core clock: sample, account, drive
  always @(posedge clk) begin
    bit valid;
    cycle++;

    if (rst_n !== 1'b1) begin
      if (core_up) begin
        reset_assert_cycle = cycle;
        reset_segment = segment.size() - 1;
      end
      core_up = 1'b0;
      since_release = -1;
      dropped_expected = 1'b0;
    end else begin
      if (!core_up) begin
        eq_stream_model seg;
        seg = new();
        seg.pending_commits = next_segment_commits;
        next_segment_commits = 0;
        segment.push_back(seg);
        first_output_cycle = -1;
        window_words = 0;
        release_time = $realtime;
      end
      core_up = 1'b1;
      since_release++;
    end

    // outputs
    if (cycle - reset_assert_cycle > reset_output_cycles && $isunknown(fec_valid))
      fail("fec_valid is unknown");
    if (fec_valid === 1'b1) begin
      bit late;
      late = (cycle - reset_assert_cycle <= reset_output_cycles);
      if (segment.size() == 0 && !late)
        fail("FEC word before the first reset ended");
      else if (segment.size() == 0)
        ;
      else if (!core_up && !late)
        fail($sformatf("FEC word %0d cycles after rst_n fell", cycle - reset_assert_cycle + 1));
      else if ($isunknown(fec_data))
        fail("FEC word with unknown bits");
      else begin
        out_segment.push_back(late ? reset_segment : segment.size() - 1);
        out_data.push_back(fec_data);
        out_cycle.push_back(cycle);
        out_available.push_back(segment[out_segment[out_segment.size() - 1]].complete_blocks());
        last_output_cycle = cycle;
        if (core_up) begin
          if (first_output_cycle < 0)
            first_output_cycle = cycle;
          if (measure && cycle >= first_output_cycle + FIGURE_START
              && cycle < first_output_cycle + FIGURE_START + FIGURE_WINDOW)
            window_words++;
        end
        if (vector_active) begin
          if (vector_checked >= vector_fec.size())
            fail($sformatf("FEC word %0d is beyond the vector file", vector_checked));
          else if (fec_data !== vector_fec[vector_checked])
            fail($sformatf("FEC word %0d differs from the vector file: expected %036h seen %036h",
                           vector_checked, vector_fec[vector_checked], fec_data));
          vector_checked++;
        end
      end
    end
    check_outputs();

    // inputs the core takes, and the first valid words after a reset for diagnosis
    if (core_up && adc_valid === 1'b1) begin
      eq_stream_model seg;
      seg = current();
      if (seg.early_word.size() < 64)
        seg.add_early(adc_data, since_release);
      if (since_release >= first_input_cycle) begin
        seg.add_word(adc_data);
        accepted_words++;
      end
    end

    // next input
    valid = next_valid();
    pattern_count++;
    adc_valid <= valid;
    if (input_mode == VECTORS && vector_next < vector_input.size()) begin
      adc_data <= vector_input[vector_next][431:0];
      vector_next++;
    end else if (valid) begin
      adc_data <= next_input_word();
    end else begin
      adc_data <= noise_word();
    end
  end

  // Register clock: protocol monitor
  logic ack_before = 1'b0;
  int cfg_since_release = -1;
  int last_ack_edge = -1;
  always @(posedge cfg_clk) begin
    cfg_cycle++;
    cfg_since_release = (cfg_rst_n === 1'b1) ? cfg_since_release + 1 : -1;
    if (cfg_ack === 1'b1)
      last_ack_edge = cfg_since_release + 1;
    if (cfg_cycle > 4 && $isunknown(cfg_ack))
      fail("cfg_ack is unknown");
    if (cfg_ack === 1'b1 && cfg_cycle > 3) begin
      if (cfg_rst_n !== 1'b1)
        fail("cfg_ack while the register port is in reset");
      if (cfg_req !== 1'b1)
        fail("cfg_ack without a request");
      if (ack_before)
        fail("cfg_ack longer than one cycle");
    end
    ack_before = (cfg_ack === 1'b1);
  end

  // Last acknowledge: cfg_clk edges from the one that registered the request to the one that
  // raised cfg_ack, and the time of the raising edge
  int ack_edges = -1;
  realtime ack_rise_time = 0.0;
  int copy_ack_edges = COMMIT_ACK_EDGES;

  // Register master, driving 1 ns after the edge so that no simulator sees a race
  task automatic cfg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked, input bit hold_in_reset = 1'b0);
    int waited;
    acked = 1'b0;
    rdata = '0;
    @(posedge cfg_clk);
    #(1.0);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        if (waited == 0)
          fail($sformatf("register %03h acknowledged in the cycle its request was first seen", addr));
        rdata = cfg_rdata;
        acked = 1'b1;
        ack_edges = waited - 1;
        ack_rise_time = $realtime - cfg_period;
        break;
      end
      if (cfg_rst_n !== 1'b1 && !hold_in_reset)
        break;
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("register %03h %s not acknowledged after %0d cycles", addr,
                       we ? "write" : "read", CFG_TIMEOUT));
        break;
      end
    end
    #(1.0);
    cfg_req = 1'b0;
  endtask

  function automatic void image_write(logic [15:0] addr, logic [31:0] data);
    if (addr == REG_CTRL) begin
      regs.rot_en = data[0];
      regs.ffe_en = data[1];
      regs.step_rot = data[6:4];
      regs.step_ffe = data[10:8];
    end else if (addr == REG_ANGLES) begin
      regs.angle[0] = data[7:0];
      regs.angle[1] = data[15:8];
      regs.angle[2] = data[23:16];
    end else if (addr >= REG_TAP && addr < REG_TAP + 12) begin
      if ((addr - REG_TAP) % 4 < FFE_TAPS)
        regs.tap[(addr - REG_TAP) / 4][(addr - REG_TAP) % 4] = data[6:0];
    end else if (addr >= REG_TABLE && addr < REG_TABLE + 48) begin
      regs.dfe[(addr - REG_TABLE) / 16][(addr - REG_TABLE) % 16] = data[7:0];
    end
  endfunction

  function automatic logic [31:0] image_read(logic [15:0] addr);
    if (addr == REG_ID)
      return ID_VALUE;
    if (addr == REG_CTRL)
      return control_word(regs);
    if (addr == REG_ANGLES)
      return angles_word(regs.angle);
    if (addr >= REG_TAP && addr < REG_TAP + 12)
      return ((addr - REG_TAP) % 4 < FFE_TAPS) ? {25'd0, regs.tap[(addr - REG_TAP) / 4][(addr - REG_TAP) % 4]} : 32'd0;
    if (addr >= REG_TABLE && addr < REG_TABLE + 48)
      return {24'd0, regs.dfe[(addr - REG_TABLE) / 16][(addr - REG_TABLE) % 16]};
    return 32'd0;
  endfunction

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    cfg_access(1'b1, addr, data, unused, acked);
    if (!acked)
      fail($sformatf("write of register %03h was not acknowledged", addr));
    else
      image_write(addr, data);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit acked;
    cfg_access(1'b0, addr, 32'd0, data, acked);
    if (!acked)
      fail($sformatf("read of register %03h was not acknowledged", addr));
  endtask

  task automatic reg_check(input logic [15:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== image_read(addr))
      fail($sformatf("register %03h reads %08h, expected %08h", addr, data, image_read(addr)));
  endtask

  task automatic write_config(input eq_config_t c);
    reg_write(REG_CTRL, control_word(c));
    reg_write(REG_ANGLES, angles_word(c.angle));
    for (int s = 0; s < 3; s++)
      for (int t = 0; t < FFE_TAPS; t++)
        if (c.tap[s][t] != regs.tap[s][t])
          reg_write(REG_TAP + 16'(4*s + t), {25'd0, c.tap[s][t]});
    for (int s = 0; s < 3; s++)
      for (int h = 0; h < 16; h++)
        if (c.dfe[s][h] != regs.dfe[s][h])
          reg_write(REG_TABLE + 16'(16*s + h), {24'd0, c.dfe[s][h]});
  endtask

  // STATUS.commit_dropped is set only by a drop after an overflow, and unused bits read zero
  function automatic void check_status_bits(logic [31:0] status, string when);
    if (status[2] !== dropped_expected)
      fail($sformatf("STATUS commit dropped reads %0d %s, expected %0d", status[2], when, dropped_expected));
    if (status[31:3] !== '0)
      fail($sformatf("STATUS reads %08h %s, bits 31:3 must be zero", status, when));
  endfunction

  task automatic check_status(input bit overflow, input bit busy, input string when);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    check_status_bits(data, when);
    if (data[1:0] !== {busy, overflow})
      fail($sformatf("STATUS reads overflow %0d, commit busy %0d %s, expected %0d and %0d", data[0], data[1],
                     when, overflow, busy));
  endtask

  // Commit and its first block from COMMIT_BLOCK
  task automatic resolve_commit(input eq_stream_model seg, input eq_config_t snapshot,
                                input bit acked, input bit may_be_zero, output int first);
    logic [31:0] status;
    logic [31:0] block;
    int previous;
    bit taken;
    previous = seg.last_commit_block();
    taken = 1'b0;
    first = -1;
    for (int tries = 0; tries < 40 && !taken; tries++) begin
      reg_read(REG_STATUS, status);
      check_status_bits(status, "while a commit resolves");
      if (status[1] == 1'b0) begin
        reg_read(REG_COMMIT_BLOCK, block);
        if (int'(block) != previous || (may_be_zero && block == 0))
          taken = 1'b1;
        else if (!acked && tries >= 4)
          break;
      end
    end
    if (taken) begin
      first = int'(block);
      if (first < seg.computed_blocks())
        fail($sformatf("COMMIT_BLOCK %0d, but blocks up to %0d had already left with the old settings",
                       first, seg.computed_blocks() - 1));
      else if (first < previous)
        fail($sformatf("COMMIT_BLOCK went back from %0d to %0d", previous, first));
      else
        seg.add_commit(first, snapshot);
      $display("[%s] cycle %0d: commit takes effect from block %0d", test_name, cycle, first);
    end else if (acked) begin
      fail("an acknowledged commit never reached the engine (COMMIT_BLOCK unchanged)");
    end else begin
      $display("[%s] cycle %0d: commit dropped by the register reset", test_name, cycle);
    end
    seg.pending_commits--;
  endtask

  task automatic commit(output int first);
    eq_stream_model seg;
    eq_config_t snapshot;
    logic [31:0] unused;
    bit acked;
    bit may_be_zero;
    seg = current();
    seg.pending_commits++;
    snapshot = regs;
    may_be_zero = (seg.commit_block.size() == 1) && (seg.complete_blocks() == 0);
    cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
    if (!acked)
      fail("commit was not acknowledged");
    resolve_commit(seg, snapshot, acked, may_be_zero, first);
  endtask

  task automatic commit_config(input eq_config_t c);
    int first;
    write_config(c);
    commit(first);
  endtask

  // Resets, both released on a falling edge away from the sampling edge
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // First cfg_clk edge after a time
  function automatic realtime cfg_edge_after(realtime t);
    realtime next;
    next = cfg_first_edge + cfg_period * $ceil((t - cfg_first_edge) / cfg_period);
    return (next > t) ? next : next + cfg_period;
  endfunction

  // Core reset released so that the first cfg_clk edge after the clk edge that ends input cycle c
  // comes more than lead and at most lead plus one clk period later. With lead 0 that cfg_clk edge
  // samples a level that the core raises at the clk edge, and not one raised a cycle later.
  task automatic pulse_core_reset_aligned(input int cycles, input int c, input real lead = 0.0);
    realtime edge_time;
    realtime gap;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    forever begin
      edge_time = $realtime + clk_period / 2.0 + real'(first_input_cycle + c) * clk_period;
      gap = cfg_edge_after(edge_time) - edge_time;
      if (gap > lead && gap <= lead + clk_period)
        break;
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    regs = default_config();
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Let every stored block leave, then check counts and status
  task automatic drain_and_check(input bit expect_overflow);
    eq_stream_model seg;
    logic [31:0] data;
    eq_config_t last_state;
    eq_config_t next_state;
    int blocks;
    input_mode = IDLE;
    wait_cycles(DRAIN_QUIET);
    while (cycle - last_output_cycle < DRAIN_QUIET)
      wait_cycles(50);
    seg = current();
    while (seg.pending_commits > 0)
      wait_cycles(50);
    check_outputs();
    if (out_data.size() != 0)
      fail($sformatf("%0d FEC words left unchecked", out_data.size()));
    if (seg.next_word != seg.words_expected())
      fail($sformatf("%0d FEC words seen since the last reset, %0d expected", seg.next_word,
                     seg.words_expected()));
    blocks = seg.blocks_stored();
    while (seg.computed_blocks() < blocks)
      seg.compute_next();

    reg_read(REG_BLOCKS_STARTED, data);
    if (int'(data) != blocks)
      fail($sformatf("BLOCKS_STARTED reads %0d, expected %0d", data, blocks));
    reg_read(REG_STATUS, data);
    if (data[0] !== expect_overflow)
      fail($sformatf("STATUS overflow reads %0d, expected %0d", data[0], expect_overflow));
    if (data[1] !== 1'b0)
      fail("STATUS commit busy is set with no commit in progress");
    check_status_bits(data, "after the drain");
    if (blocks > 0) begin
      last_state = coarse(seg.state[blocks - 1]);
      next_state = coarse(seg.state_for(blocks));
      reg_read(REG_ANGLES_NOW, data);
      if (data !== angles_word(next_state.angle) && data !== angles_word(last_state.angle))
        fail($sformatf("ANGLES_NOW reads %06h, expected %06h", data, angles_word(next_state.angle)));
    end
    $display("[%s] cycle %0d: %0d blocks, %0d FEC words checked", test_name, cycle, blocks,
             words_checked);
  endtask

  // Settings used by the runs
  function automatic eq_config_t channel_config(int step_rot, int step_ffe);
    eq_config_t c;
    c = default_config();
    c.angle[0] = 8'd18;
    c.angle[1] = 8'd242;
    c.angle[2] = 8'd11;
    c.tap[0][1] = 7'h7E;
    c.tap[1][1] = 7'h7D;
    c.tap[2][1] = 7'h7F;
    for (int s = 0; s < 3; s++)
      for (int h = 0; h < 16; h++)
        c.dfe[s][h] = 8'((2*level(h >> 2) + level(h & 3) + 4) >>> 3);
    c.step_rot = 3'(step_rot);
    c.step_ffe = 3'(step_ffe);
    c.rot_en = (step_rot != 0);
    c.ffe_en = (step_ffe != 0);
    return c;
  endfunction

  // Settings that show the FFE delay line's load at a block's first word. With zero overlap input
  // z is 0 through the overlap, but post-cursor taps summing to 16 or more would make z[0] at least
  // 1 from a nonzero load. T[s][0] = 17 puts z = 0 just below the -16 threshold from h = 0, and the
  // other entries slice z = 0 to 1 or 2, so a history that leaves h = 0 never returns in the overlap.
  function automatic eq_config_t threshold_config();
    eq_config_t c;
    c = channel_config(0, 0);
    c.tap[0][1] = 7'd16;
    c.tap[0][2] = 7'd6;
    c.tap[0][3] = 7'd2;
    c.tap[1][0] = 7'd24;
    c.tap[1][1] = 7'd40;
    c.tap[1][2] = 7'd12;
    c.tap[1][3] = 7'd8;
    c.tap[2][0] = 7'd16;
    c.tap[2][1] = 7'd63;
    c.tap[2][2] = 7'd40;
    c.tap[2][3] = 7'd30;
    for (int s = 0; s < 3; s++)
      c.dfe[s][0] = 8'd17;
    return c;
  endfunction

  // Settings that show a delay line entry left over from the tile's previous block. Beside the
  // main tap only the last one is set, so a stale entry moves one of z[0] to z[2] alone, by at
  // least 2 up or 16 down unless it lies in -7 to 0. From zero input the histories run 0, 4, 9, 6,
  // 9, 6 and so on with v = -1 or 15, where such a move changes the decision. All other histories
  // slice zero to 3 and end in 15, so h[8] is no longer 9, and the zero input at n = 8 shows it.
  function automatic eq_config_t delay_load_config();
    eq_config_t c;
    c = default_config();
    for (int s = 0; s < 3; s++) begin
      c.tap[s][FFE_TAPS - 1] = 7'd63;
      for (int h = 0; h < 16; h++)
        c.dfe[s][h] = -8'sd17;
      c.dfe[s][0] = 8'sd1;
      c.dfe[s][4] = -8'sd15;
      c.dfe[s][9] = 8'sd1;
      c.dfe[s][6] = -8'sd15;
    end
    return c;
  endfunction

  function automatic eq_config_t random_config();
    eq_config_t c;
    c = default_config();
    for (int p = 0; p < 3; p++)
      c.angle[p] = 8'(data_rng.next());
    for (int s = 0; s < 3; s++)
      for (int t = 0; t < FFE_TAPS; t++)
        c.tap[s][t] = 7'(data_rng.next());
    for (int s = 0; s < 3; s++)
      for (int h = 0; h < 16; h++)
        c.dfe[s][h] = 8'(data_rng.next());
    c.step_rot = 3'(data_rng.next());
    c.step_ffe = 3'(data_rng.next());
    c.rot_en = data_rng.next() % 2;
    c.ffe_en = data_rng.next() % 2;
    return c;
  endfunction

  // First accesses after the initial reset
  task automatic start_up();
    logic [31:0] data;
    regs = default_config();
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reg_check(REG_ID);
    reg_check(REG_CTRL);
    reg_check(REG_ANGLES);
    reg_check(REG_TAP);
    reg_check(REG_TAP + 16'd5);
    reg_check(REG_TAP + 16'd3);
    reg_check(REG_TABLE + 16'd47);
    reg_check(16'h0FF);
    reg_read(REG_COMMIT_BLOCK, data);
    if (data !== 32'd0)
      fail($sformatf("COMMIT_BLOCK reads %0d after reset", data));
  endtask

  // Runs
  task automatic run_workload();
    eq_config_t c;
    longint throughput;
    c = channel_config(1, 1);
    commit_config(c);
    measure = 1'b1;
    input_mode = FULL;
    wait_cycles(4000);
    input_mode = IDLE;
    drain_and_check(1'b0);
    if (first_output_cycle < 0 || last_output_cycle < first_output_cycle + FIGURE_START + FIGURE_WINDOW)
      fail("the output stopped before the throughput window closed");
    throughput = longint'(window_words) * 24 * 1000 / FIGURE_WINDOW;
    $display("FIGURE triples_per_kcycle %0d", throughput);
  endtask

  // Line rate with adaptation, then commits in mid-traffic that step the angles through every
  // entry of the trig table
  task automatic run_line_rate();
    eq_config_t c;
    int first;
    c = channel_config(2, 1);
    commit_config(c);
    input_mode = LINE;
    wait_cycles(5000);
    for (int a = 0; a < 86; a++) begin
      for (int p = 0; p < 3; p++)
        c.angle[p] = 8'(a + 86*p);
      reg_write(REG_ANGLES, angles_word(c.angle));
      commit(first);
    end
    wait_cycles(300);
    drain_and_check(1'b0);
  endtask

  task automatic run_sparse();
    commit_config(channel_config(1, 2));
    input_mode = SPARSE;
    wait_cycles(1500);
    source = RANDOM;
    wait_cycles(1500);
    drain_and_check(1'b0);
  endtask

  // Core reset alone, with accesses and a commit during it, and an access in the first cycle after it
  task automatic run_core_reset();
    logic [31:0] unused;
    eq_config_t snapshot;
    bit acked;
    int first;
    commit_config(channel_config(1, 1));
    input_mode = FULL;
    wait_cycles(1500);
    fork
      pulse_core_reset(400);
      begin
        wait_cycles(20);
        reg_write(REG_TAP + 16'd1, 32'h7E);
        reg_check(REG_TAP + 16'd1);
        reg_check(REG_ID);
        reg_write(REG_TABLE + 16'd3, 32'h05);
        reg_check(REG_CTRL);
        reg_write(REG_CTRL, 32'h0000_0213);
        reg_check(REG_CTRL);
        if (rst_n !== 1'b0)
          fail("register accesses during the core reset took too long");
        next_segment_commits = 1;
        snapshot = regs;
        cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
        if (!acked)
          fail("commit written during the core reset was not acknowledged");
        if (rst_n !== 1'b1)
          fail("commit written during the core reset was acknowledged before the reset ended");
      end
    join
    resolve_commit(current(), snapshot, acked, 1'b1, first);
    if (first != 0)
      fail($sformatf("commit written during the core reset starts at block %0d, expected 0", first));
    wait_cycles(1500);
    commit(first);
    wait_cycles(800);
    drain_and_check(1'b0);
    core_reset_after_drop();
  endtask

  // One-cycle core reset in mid-traffic
  task automatic run_reset_pulse();
    logic [31:0] data;
    commit_config(channel_config(2, 2));
    input_mode = LINE;
    wait_cycles(1200);
    input_mode = FULL;
    wait_cycles(3);
    pulse_core_reset(1);
    reg_read(REG_STATUS, data);
    if (data[1:0] !== 2'b00)
      fail($sformatf("STATUS reads %0h after a core reset", data));
    check_status_bits(data, "after a core reset");
    wait_cycles(1500);
    drain_and_check(1'b0);
  endtask

  // Register reset alone: the core runs on, the registers return to defaults
  task automatic run_cfg_reset();
    logic [31:0] data;
    bit acked;
    int first;
    commit_config(channel_config(1, 1));
    input_mode = LINE;
    wait_cycles(1200);
    fork
      pulse_cfg_reset(6);
      begin
        @(negedge cfg_clk);
        cfg_access(1'b0, REG_TAP, 32'd0, data, acked, 1'b1);
        if (!acked)
          fail("the read held through the register reset was not acknowledged");
        else if (data !== 32'd32)
          fail($sformatf("TAP 0 reads %08h after the register reset, expected 00000020", data));
        else if (last_ack_edge != FIRST_ACK_EDGE)
          fail($sformatf("first acknowledge after the register reset sampled at edge %0d, expected %0d",
                         last_ack_edge, FIRST_ACK_EDGE));
      end
    join
    reg_check(REG_CTRL);
    reg_check(REG_ANGLES);
    reg_check(REG_TABLE + 16'd9);
    reg_check(REG_TAP + 16'd1);
    reg_read(REG_COMMIT_BLOCK, data);
    if (int'(data) != current().last_commit_block())
      fail($sformatf("COMMIT_BLOCK reads %0d after a register reset, expected %0d", data,
                     current().last_commit_block()));
    wait_cycles(1000);
    commit(first);
    wait_cycles(1000);
    drain_and_check(1'b0);
    cfg_reset_during_drop();
  endtask

  // Full rate from the first accepted cycle after a core reset, for a number of words
  task automatic full_rate_words(input int words, input int last_block, input int align = -1);
    int start;
    eq_stream_model seg;
    input_mode = FULL;
    if (align >= 0)
      pulse_core_reset_aligned(4, align);
    else
      pulse_core_reset(4);

    // the new reset period begins at the next rising edge
    @(negedge clk);
    seg = current();
    seg.last_block = last_block;
    start = accepted_words;
    wait (accepted_words - start >= words - 1);
    input_mode = IDLE;
    wait_cycles(2);
    if (accepted_words - start != words)
      fail($sformatf("%0d words driven, %0d wanted", accepted_words - start, words));
  endtask

  // Cycle c counted from the first accepted cycle, whose input is taken at edge 47
  task automatic wait_input_cycle(input int c);
    while (since_release < first_input_cycle + c)
      @(posedge clk);
  endtask

  function automatic realtime input_cycle_time(int c);
    return release_time + real'(first_input_cycle + c) * clk_period;
  endfunction

  // Full rate from a core reset on, so that blocks 0 to 431 are stored and block 431 starts last.
  // The input stays on and is ignored after the overflow.
  task automatic start_overflow();
    input_mode = FULL;
    source = RANDOM;
    pulse_core_reset(4);
    @(negedge clk);
    current().last_block = 24*overflow_cycle/256 - 1;
  endtask

  // A COMMIT write once no stored block is left to start: acknowledged as one that the core copies
  // at once, it changes nothing but STATUS.commit_dropped
  task automatic dropped_commit(input string what, input bit read_block = 1'b1);
    logic [31:0] unused;
    logic [31:0] data;
    bit acked;
    int previous;
    previous = current().last_commit_block();
    cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
    if (!acked)
      fail($sformatf("%s was not acknowledged", what));
    else if (ack_edges > COMMIT_ACK_EDGES)
      fail($sformatf("%s acknowledged %0d cycles after the port registered it, at most %0d expected",
                     what, ack_edges, COMMIT_ACK_EDGES));
    else begin
      copy_ack_edges = ack_edges;
      $display("[%s] cycle %0d: %s acknowledged %0d cycles after it was registered", test_name, cycle,
               what, ack_edges);
    end
    dropped_expected = 1'b1;
    check_status(1'b1, 1'b0, {"after the ", what});
    if (read_block) begin
      reg_read(REG_COMMIT_BLOCK, data);
      if (int'(data) != previous)
        fail($sformatf("COMMIT_BLOCK reads %0d after the %s, expected %0d", data, what, previous));
    end
  endtask

  // After an overflow: commit A is taken at a stored block start, B waits for the standby bank that
  // A left and is dropped when the last stored block starts, and two more are dropped at once
  task automatic commits_after_overflow();
    eq_stream_model seg;
    eq_config_t snapshot;
    logic [31:0] unused;
    realtime last_start;
    realtime expected_ack;
    bit acked;
    int edges;
    int first;
    seg = current();
    seg.pending_commits++;
    snapshot = regs;
    cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
    if (!acked || ack_edges > COMMIT_ACK_EDGES)
      fail($sformatf("commit after the overflow acknowledged %0d cycles after it was registered, at most %0d expected",
                     ack_edges, COMMIT_ACK_EDGES));

    // A was copied after the edge that registered it and acknowledged ack_edges later, so the
    // acknowledge of a copy rises at most at the ack_edges-th cfg_clk edge after the copy. The old
    // bank stays in use until the sums word of A's last old block, at least 106 cycles after that
    // block's start, so B waits until block 431 starts. From the next cycle, in which that start
    // reaches the engine, the core no longer waits for the bank, and the reset was released so
    // that a cfg_clk edge follows that cycle's clk edge within one clk period. A copy in that
    // cycle is acknowledged exactly at the ack_edges-th cfg_clk edge after it, a copy one cycle
    // later at least one cfg_clk edge later, and one a cycle earlier one cfg_clk edge earlier.
    edges = ack_edges;
    copy_ack_edges = ack_edges;
    last_start = input_cycle_time(FULL_RATE_LAST_START_CYCLE + 1);
    expected_ack = cfg_edge_after(last_start) + real'(edges - 1) * cfg_period;
    cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
    if (!acked)
      fail("commit waiting for the standby bank at the last block start was not acknowledged");
    else if (ack_rise_time > expected_ack + 0.01)
      fail($sformatf("commit waiting for the standby bank was copied after block %0d started: acknowledged %0.1f ns after that cycle's clk edge, %0.1f ns expected for a copy in that cycle",
                     seg.last_block, ack_rise_time - last_start, expected_ack - last_start));
    else if (ack_rise_time < expected_ack - 0.01)
      fail($sformatf("commit waiting for the standby bank was copied before block %0d started: acknowledged %0.1f ns after that cycle's clk edge, %0.1f ns expected",
                     seg.last_block, ack_rise_time - last_start, expected_ack - last_start));
    else
      $display("[%s] cycle %0d: commit waiting for the standby bank copied in the cycle after block %0d starts",
               test_name, cycle, seg.last_block);
    dropped_expected = 1'b1;

    resolve_commit(seg, snapshot, 1'b1, 1'b0, first);
    if (first < seg.last_block - 8 || first > seg.last_block)
      fail($sformatf("commit after the overflow starts at block %0d, the case needs block %0d to %0d",
                     first, seg.last_block - 8, seg.last_block));
    check_status(1'b1, 1'b0, "after the drop at the last block start");
    dropped_commit("third COMMIT write after the overflow");
    dropped_commit("fourth COMMIT write after the overflow");
  endtask

  // Commits registered in ten consecutive clk cycles up to the start of block 431, one reset period
  // each. Each is acknowledged as fast as commit A, so the core copies it within the cfg_clk cycle
  // after the registering edge, at the same delay every time, and one of the ten copies falls in the
  // cycle in which block 431 starts. Each must end in one of the two documented ways, taken at that
  // start or dropped, and once one is dropped every later one must be dropped too.
  task automatic commits_near_last_start();
    logic [31:0] unused;
    logic [31:0] status;
    logic [31:0] block;
    realtime registration;
    bit acked;
    bit dropped_seen;
    string outcomes;
    dropped_seen = 1'b0;
    outcomes = "";
    for (int offset = 10; offset >= 1; offset--) begin
      input_mode = FULL;
      source = RANDOM;
      pulse_core_reset_aligned(4, FULL_RATE_LAST_START_CYCLE, cfg_period - real'(offset) * clk_period);
      @(negedge clk);
      current().last_block = 24*overflow_cycle/256 - 1;
      registration = cfg_edge_after(input_cycle_time(FULL_RATE_LAST_START_CYCLE)) - cfg_period;
      wait_input_cycle(FULL_RATE_LAST_START_CYCLE - 30);
      #(registration - cfg_period - 0.5 - $realtime);
      cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
      if (!acked)
        fail($sformatf("commit registered %0d cycles before the last block start was not acknowledged", offset));
      else if (ack_edges != copy_ack_edges)
        fail($sformatf("commit registered %0d cycles before the last block start acknowledged after %0d cycles, commit A after %0d",
                       offset, ack_edges, copy_ack_edges));
      reg_read(REG_STATUS, status);
      reg_read(REG_COMMIT_BLOCK, block);
      if (status[1:0] !== 2'b01 || status[31:3] !== '0)
        fail($sformatf("STATUS reads %08h after a commit near the last block start", status));
      if (status[2] === 1'b1 && block === 32'd0) begin
        dropped_seen = 1'b1;
        dropped_expected = 1'b1;
        outcomes = {outcomes, " dropped"};
      end else if (status[2] === 1'b0 && int'(block) == current().last_block + 1) begin
        if (dropped_seen)
          fail($sformatf("commit registered %0d cycles before the last block start was taken, an earlier one was dropped",
                         offset));
        outcomes = {outcomes, " taken"};
      end else begin
        fail($sformatf("commit registered %0d cycles before the last block start: STATUS %08h, COMMIT_BLOCK %0d",
                       offset, status, block));
      end
    end
    $display("[%s] cycle %0d: commits registered 10 to 1 cycles before the last block start:%s", test_name, cycle,
             outcomes);
    if (!dropped_seen)
      fail("no commit near the last block start was dropped");
  endtask

  // Core reset alone in mid-traffic after a drop, and a commit in the first cycle after it
  task automatic core_reset_after_drop();
    eq_stream_model seg;
    eq_config_t snapshot;
    eq_config_t c;
    logic [31:0] unused;
    realtime answer;
    realtime expected_ack;
    bit acked;
    int first;
    c = channel_config(2, 1);
    c.angle[1] = 8'd7;
    write_config(c);
    start_overflow();
    wait_input_cycle(FULL_RATE_LAST_START_CYCLE + 1);

    // the reset must fall while the stored blocks still leave, so COMMIT_BLOCK is not read here
    dropped_commit("COMMIT write after the last stored block started", 1'b0);
    if (cycle - last_output_cycle > 2)
      fail($sformatf("FEC words stopped %0d cycles before the core reset after the drop", cycle - last_output_cycle));

    // The commit request is in the core long before edge 36, and the reset is released so that a
    // cfg_clk edge follows edge 36 within one clk period, so only a copy at edge 36 is acknowledged
    // exactly at the edge computed below
    fork
      pulse_core_reset_aligned(20, CORE_ANSWER_EDGE - 1 - first_input_cycle);
      begin
        @(posedge rst_n);
        @(negedge clk);
        seg = current();
        seg.pending_commits++;
        snapshot = regs;
        cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
        answer = release_time + real'(CORE_ANSWER_EDGE - 1) * clk_period;
        expected_ack = cfg_edge_after(answer) + real'(copy_ack_edges - 1) * cfg_period;
        if (!acked)
          fail("commit written in the first cycle after the core reset was not acknowledged");
        else if (ack_rise_time > expected_ack + 0.01 || ack_rise_time < expected_ack - 0.01)
          fail($sformatf("commit written in the first cycle after the core reset acknowledged %0.1f ns after edge %0d, %0.1f ns expected for a copy at that edge",
                         ack_rise_time - answer, CORE_ANSWER_EDGE, expected_ack - answer));
        resolve_commit(seg, snapshot, acked, 1'b1, first);
        if (first != 0)
          fail($sformatf("commit written in the first cycle after the core reset starts at block %0d, expected 0", first));
      end
    join
    check_status(1'b0, 1'b0, "after the core reset that followed the drop");
    wait_cycles(800);
    drain_and_check(1'b0);
  endtask

  // Register reset alone during a COMMIT write that the core has copied and dropped
  task automatic cfg_reset_during_drop();
    logic [31:0] unused;
    logic [31:0] data;
    bit acked;
    start_overflow();
    wait_input_cycle(FULL_RATE_LAST_START_CYCLE + 1);
    dropped_commit("COMMIT write after the last stored block started");

    // The core copies and drops within a few clk cycles of the request, and the register reset
    // falls 15 ns after the port registered it, ahead of the acknowledge
    fork
      begin
        cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
        $display("[%s] cycle %0d: register reset during a dropped commit, acknowledge %s", test_name, cycle,
                 acked ? "seen" : "lost");
        cfg_access(1'b0, REG_TAP, 32'd0, data, acked, 1'b1);
        if (!acked)
          fail("the read held through the register reset was not acknowledged");
        else if (data !== 32'd32)
          fail($sformatf("TAP 0 reads %08h after the register reset, expected 00000020", data));
        else if (last_ack_edge != FIRST_ACK_EDGE)
          fail($sformatf("first acknowledge after the register reset sampled at edge %0d, expected %0d",
                         last_ack_edge, FIRST_ACK_EDGE));
      end
      begin
        repeat (3) @(posedge cfg_clk);
        pulse_cfg_reset(4);
      end
    join
    check_status(1'b1, 1'b0, "after a register reset during a dropped commit");
    reg_read(REG_COMMIT_BLOCK, data);
    if (data !== 32'd0)
      fail($sformatf("COMMIT_BLOCK reads %0d after a register reset during a dropped commit", data));
    reg_check(REG_CTRL);
    reg_check(REG_ANGLES);
    dropped_commit("COMMIT write after the register reset");
    drain_and_check(1'b1);
  endtask

  // The overflow cycle exactly: one word less leaves the flag clear
  task automatic run_overflow();
    logic [31:0] data;
    source = RANDOM;
    full_rate_words(overflow_cycle, -1);
    drain_and_check(1'b0);
    write_config(channel_config(1, 1));
    full_rate_words(overflow_cycle + 1, 24*overflow_cycle/256 - 1, FULL_RATE_LAST_START_CYCLE + 1);
    wait_input_cycle(overflow_cycle + 40);
    commits_after_overflow();
    drain_and_check(1'b1);

    pulse_core_reset(4);
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b0)
      fail("STATUS overflow still set after a core reset");
    if (data[1] !== 1'b0)
      fail("STATUS commit busy set after a core reset");
    check_status_bits(data, "after a core reset that followed a drop");
    input_mode = FULL;
    wait_cycles(300);
    drain_and_check(1'b0);

    commits_near_last_start();
    drain_and_check(1'b1);
  endtask

  // Commits in mid-traffic with idle slots
  task automatic run_commit();
    eq_config_t c;
    int first;
    input_mode = GAPPY;
    wait_cycles(600);
    commit_config(channel_config(1, 1));
    wait_cycles(700);
    c = channel_config(2, 1);
    c.dfe[1][5] = 8'h20;
    c.dfe[2][10] = 8'hE0;

    // The tap step stays set with the tap enable off, so the taps must hold
    c.ffe_en = 1'b0;
    commit_config(c);
    wait_cycles(500);

    // Zero overlap ahead of every block, on the slicer threshold
    source = ZERO_OVERLAP;
    commit_config(threshold_config());
    wait_cycles(800);
    source = RANDOM;
    commit_config(random_config());
    wait_cycles(900);

    // Zero input from the overlap to the first symbol of every even block, at the line rate. With no
    // idle slot a tile's previous block is n - 8, which ends on the overlap of the odd block n - 7,
    // so channel data is left in the delay line.
    input_mode = LINE;
    source = ZERO_EVEN_START;
    commit_config(delay_load_config());
    wait_cycles(900);
    drain_and_check(1'b0);
  endtask

  // Register write and register reset while a commit is in progress
  task automatic run_commit_race();
    eq_config_t c;
    logic [31:0] unused;
    logic [31:0] data;
    bit acked;
    int first;
    eq_config_t snapshot;
    eq_stream_model seg;
    input_mode = LINE;
    wait_cycles(500);

    // write right behind the commit
    write_config(channel_config(1, 1));
    seg = current();
    seg.pending_commits++;
    snapshot = regs;
    cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
    if (!acked)
      fail("commit was not acknowledged");
    reg_write(REG_TABLE + 16'd6, 32'h3A);
    reg_write(REG_TABLE + 16'd22, 32'hC4);
    resolve_commit(seg, snapshot, acked, 1'b0, first);
    reg_check(REG_TABLE + 16'd6);
    reg_check(REG_TABLE + 16'd22);
    wait_cycles(600);

    // register reset two cycles after the commit request
    c = channel_config(2, 2);
    c.dfe[0][1] = 8'h11;
    write_config(c);
    seg.pending_commits++;
    snapshot = regs;
    fork
      cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
      begin
        repeat (2) @(posedge cfg_clk);
        pulse_cfg_reset(3);
      end
    join
    resolve_commit(seg, snapshot, acked, 1'b0, first);
    reg_check(REG_TABLE + 16'd1);
    reg_check(REG_CTRL);
    wait_cycles(600);

    // register reset just after an acknowledged commit
    c = channel_config(1, 0);
    c.angle[2] = 8'd200;
    write_config(c);
    seg.pending_commits++;
    snapshot = regs;
    cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
    if (!acked)
      fail("commit was not acknowledged");
    pulse_cfg_reset(2);
    resolve_commit(seg, snapshot, acked, 1'b0, first);
    reg_read(REG_ANGLES, data);
    if (data !== 32'd0)
      fail($sformatf("ANGLES reads %08h after the register reset", data));
    wait_cycles(800);
    drain_and_check(1'b0);
  endtask

  // Two commits in quick succession with different tables
  task automatic run_double_commit();
    eq_config_t c;
    int first;
    int second;
    input_mode = LINE;
    wait_cycles(700);
    c = channel_config(0, 0);
    write_config(c);
    commit(first);
    reg_write(REG_TABLE + 16'd0, 32'h40);
    reg_write(REG_TABLE + 16'd21, 32'hB0);
    reg_write(REG_TABLE + 16'd42, 32'h7F);
    reg_write(REG_ANGLES, 32'h0003_0201);
    commit(second);
    if (second <= first)
      fail($sformatf("second commit starts at block %0d, first at %0d", second, first));
    wait_cycles(900);
    drain_and_check(1'b0);
  endtask

  // Core reset after a commit of non-default settings: block 0 after it uses defaults
  task automatic run_reset_defaults();
    eq_config_t c;
    c = random_config();
    c.rot_en = 1'b1;
    c.ffe_en = 1'b1;
    commit_config(c);
    input_mode = FULL;
    wait_cycles(800);
    fork
      pulse_core_reset(150);
      begin
        logic [31:0] data;
        wait_cycles(20);
        reg_read(REG_BLOCKS_STARTED, data);
        if (rst_n !== 1'b1)
          fail("snapshot read acknowledged during the core reset");
        if (data !== 32'd0)
          fail($sformatf("BLOCKS_STARTED reads %0d when read during a core reset", data));
      end
    join
    wait_cycles(1200);
    drain_and_check(1'b0);
  endtask

  // Vectors written by the model
  task automatic read_hex(input string path, output logic [432:0] values [$]);
    int file;
    string line;
    logic [432:0] value;
    values = {};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      value = '0;
      if ($sscanf(line, "%h", value) == 1)
        values.push_back(value);
    end
    $fclose(file);
    $display("[%s] %s: %0d values", test_name, path, values.size());
  endtask

  task automatic run_vector_case(input string name);
    logic [432:0] values [$];
    int first;
    bit expect_commit;
    read_hex({cases, "/", name, "_registers.hex"}, values);
    expect_commit = 1'b0;
    foreach (values[i]) begin
      if (values[i][47:32] == REG_COMMIT) begin
        commit(first);
        if (first != 0)
          fail($sformatf("vector commit starts at block %0d, expected 0", first));
        expect_commit = 1'b1;
      end else begin
        reg_write(values[i][47:32], values[i][31:0]);
      end
    end
    if (!expect_commit)
      fail("vector register file has no commit");
    read_hex({cases, "/", name, "_input.hex"}, vector_input);
    read_hex({cases, "/", name, "_fec.hex"}, values);
    vector_fec = {};
    foreach (values[i])
      vector_fec.push_back(values[i][143:0]);
    vector_next = 0;
    vector_checked = 0;
    vector_active = 1'b1;
    @(posedge clk);
    input_mode = VECTORS;
    wait (vector_next >= vector_input.size());
    drain_and_check(1'b0);
    vector_active = 1'b0;
    if (vector_checked != vector_fec.size())
      fail($sformatf("%0d FEC words seen, the vector file has %0d", vector_checked, vector_fec.size()));
    if (current().next_word != vector_fec.size())
      fail($sformatf("the bench model expects %0d FEC words, the vector file has %0d",
                     current().words_expected(), vector_fec.size()));
  endtask

  task automatic run_vectors();
    run_vector_case("full_rate");
    pulse_core_reset(8);
    wait_cycles(first_input_cycle + 4);
    run_vector_case("line_rate");
  endtask

  // Watchdog
  initial begin
    #(150000.0);
    $display("ERROR [%s] watchdog: run did not finish", test_name);
    $display("BENCH FAIL: watchdog in run %s", test_name);
    $finish;
  end

  // Both resets fall before the first edges, so that their asynchronous assertion acts. The
  // design's assertions stay off until the first core reset ends, because registers start from
  // random values in gate-level runs and nothing is defined before the reset has reached them.
  initial begin
    $assertoff(0, dut);
    #(0.2);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    @(posedge rst_n);
    $asserton(0, dut);
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    if ($value$plusargs("first_input_edge=%d", first_input_cycle))
      first_input_cycle--;
    void'($value$plusargs("reset_output_cycles=%d", reset_output_cycles));
    void'($value$plusargs("overflow_cycle=%d", overflow_cycle));
    if (moved_figures())
      $display("[%s] diagnosis: first input at edge %0d, FEC words up to %0d cycles into a reset, overflow at %0d",
               test_name, first_input_cycle + 1, reset_output_cycles, overflow_cycle);
    data_rng = new(seed);
    valid_rng = new(seed + 7);
    for (int k = 0; k < 3; k++)
      previous_level[k] = 0;
    $display("[%s] seed %0d, clock %0.3f ns", test_name, seed, clk_period);
    start_up();
    case (test_name)
      "workload": run_workload();
      "line_rate": run_line_rate();
      "sparse": run_sparse();
      "core_reset": run_core_reset();
      "reset_pulse": run_reset_pulse();
      "cfg_reset": run_cfg_reset();
      "overflow": run_overflow();
      "commit": run_commit();
      "commit_race": run_commit_race();
      "double_commit": run_double_commit();
      "reset_defaults": run_reset_defaults();
      "vectors": run_vectors();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (errors == 0 && moved_figures())
      $display("BENCH FAIL: no errors, but with reset figures other than the specification's");
    else if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  end

endmodule
