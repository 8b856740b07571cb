diff --git a/tb/belitung_tb.sv b/tb/belitung_tb.sv
index 5350c0d..1a96d34 100644
--- a/tb/belitung_tb.sv
+++ b/tb/belitung_tb.sv
@@ -26,6 +26,8 @@ module belitung_tb;
     forever #(clk_period / 2.0) clk = ~clk;
   end
 
+  realtime cfg_first_edge = 3.7 + cfg_period / 2.0;
+
   initial begin
     #(3.7);
     forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
@@ -99,6 +101,8 @@ module belitung_tb;
   longint last_output_cycle = 0;
   int accepted_words = 0;
   int next_segment_commits = 0;
+  realtime release_time = 0.0;
+  bit dropped_expected = 1'b0;
 
   // Output words waiting for the model
   int out_segment [$];
@@ -284,6 +288,7 @@ module belitung_tb;
       end
       core_up = 1'b0;
       since_release = -1;
+      dropped_expected = 1'b0;
     end else begin
       if (!core_up) begin
         eq_stream_model seg;
@@ -293,6 +298,7 @@ module belitung_tb;
         segment.push_back(seg);
         first_output_cycle = -1;
         window_words = 0;
+        release_time = $realtime;
       end
       core_up = 1'b1;
       since_release++;
@@ -385,6 +391,12 @@ module belitung_tb;
     ack_before = (cfg_ack === 1'b1);
   end
 
+  // Last acknowledge: cfg_clk edges from the one that registered the request to the one that
+  // raised cfg_ack, and the time of the raising edge
+  int ack_edges = -1;
+  realtime ack_rise_time = 0.0;
+  int copy_ack_edges = COMMIT_ACK_EDGES;
+
   // Register master, driving 1 ns after the edge so that no simulator sees a race
   task automatic cfg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit acked, input bit hold_in_reset = 1'b0);
@@ -405,6 +417,8 @@ module belitung_tb;
           fail($sformatf("register %03h acknowledged in the cycle its request was first seen", addr));
         rdata = cfg_rdata;
         acked = 1'b1;
+        ack_edges = waited - 1;
+        ack_rise_time = $realtime - cfg_period;
         break;
       end
       if (cfg_rst_n !== 1'b1 && !hold_in_reset)
@@ -489,6 +503,23 @@ module belitung_tb;
           reg_write(REG_TABLE + 16'(16*s + h), {24'd0, c.dfe[s][h]});
   endtask
 
+  // STATUS.commit_dropped is set only by a drop after an overflow, and unused bits read zero
+  function automatic void check_status_bits(logic [31:0] status, string when);
+    if (status[2] !== dropped_expected)
+      fail($sformatf("STATUS commit dropped reads %0d %s, expected %0d", status[2], when, dropped_expected));
+    if (status[31:3] !== '0)
+      fail($sformatf("STATUS reads %08h %s, bits 31:3 must be zero", status, when));
+  endfunction
+
+  task automatic check_status(input bit overflow, input bit busy, input string when);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    check_status_bits(data, when);
+    if (data[1:0] !== {busy, overflow})
+      fail($sformatf("STATUS reads overflow %0d, commit busy %0d %s, expected %0d and %0d", data[0], data[1],
+                     when, overflow, busy));
+  endtask
+
   // Commit and its first block from COMMIT_BLOCK
   task automatic resolve_commit(input eq_stream_model seg, input eq_config_t snapshot,
                                 input bit acked, input bit may_be_zero, output int first);
@@ -501,6 +532,7 @@ module belitung_tb;
     first = -1;
     for (int tries = 0; tries < 40 && !taken; tries++) begin
       reg_read(REG_STATUS, status);
+      check_status_bits(status, "while a commit resolves");
       if (status[1] == 1'b0) begin
         reg_read(REG_COMMIT_BLOCK, block);
         if (int'(block) != previous || (may_be_zero && block == 0))
@@ -557,6 +589,32 @@ module belitung_tb;
     rst_n = 1'b1;
   endtask
 
+  // First cfg_clk edge after a time
+  function automatic realtime cfg_edge_after(realtime t);
+    realtime next;
+    next = cfg_first_edge + cfg_period * $ceil((t - cfg_first_edge) / cfg_period);
+    return (next > t) ? next : next + cfg_period;
+  endfunction
+
+  // Core reset released so that the first cfg_clk edge after the clk edge that ends input cycle c
+  // comes more than lead and at most lead plus one clk period later. With lead 0 that cfg_clk edge
+  // samples a level that the core raises at the clk edge, and not one raised a cycle later.
+  task automatic pulse_core_reset_aligned(input int cycles, input int c, input real lead = 0.0);
+    realtime edge_time;
+    realtime gap;
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (cycles) @(negedge clk);
+    forever begin
+      edge_time = $realtime + clk_period / 2.0 + real'(first_input_cycle + c) * clk_period;
+      gap = cfg_edge_after(edge_time) - edge_time;
+      if (gap > lead && gap <= lead + clk_period)
+        break;
+      @(negedge clk);
+    end
+    rst_n = 1'b1;
+  endtask
+
   task automatic pulse_cfg_reset(input int cycles);
     @(negedge cfg_clk);
     cfg_rst_n = 1'b0;
@@ -601,6 +659,7 @@ module belitung_tb;
       fail($sformatf("STATUS overflow reads %0d, expected %0d", data[0], expect_overflow));
     if (data[1] !== 1'b0)
       fail("STATUS commit busy is set with no commit in progress");
+    check_status_bits(data, "after the drain");
     if (blocks > 0) begin
       last_state = coarse(seg.state[blocks - 1]);
       next_state = coarse(seg.state_for(blocks));
@@ -797,6 +856,7 @@ module belitung_tb;
     commit(first);
     wait_cycles(800);
     drain_and_check(1'b0);
+    core_reset_after_drop();
   endtask
 
   // One-cycle core reset in mid-traffic
@@ -811,6 +871,7 @@ module belitung_tb;
     reg_read(REG_STATUS, data);
     if (data[1:0] !== 2'b00)
       fail($sformatf("STATUS reads %0h after a core reset", data));
+    check_status_bits(data, "after a core reset");
     wait_cycles(1500);
     drain_and_check(1'b0);
   endtask
@@ -849,15 +910,21 @@ module belitung_tb;
     commit(first);
     wait_cycles(1000);
     drain_and_check(1'b0);
+    cfg_reset_during_drop();
   endtask
 
   // Full rate from the first accepted cycle after a core reset, for a number of words
-  task automatic full_rate_words(input int words, input int last_block);
+  task automatic full_rate_words(input int words, input int last_block, input int align = -1);
     int start;
     eq_stream_model seg;
     input_mode = FULL;
-    pulse_core_reset(4);
-    wait_cycles(1);
+    if (align >= 0)
+      pulse_core_reset_aligned(4, align);
+    else
+      pulse_core_reset(4);
+
+    // the new reset period begins at the next rising edge
+    @(negedge clk);
     seg = current();
     seg.last_block = last_block;
     start = accepted_words;
@@ -868,22 +935,277 @@ module belitung_tb;
       fail($sformatf("%0d words driven, %0d wanted", accepted_words - start, words));
   endtask
 
+  // Cycle c counted from the first accepted cycle, whose input is taken at edge 47
+  task automatic wait_input_cycle(input int c);
+    while (since_release < first_input_cycle + c)
+      @(posedge clk);
+  endtask
+
+  function automatic realtime input_cycle_time(int c);
+    return release_time + real'(first_input_cycle + c) * clk_period;
+  endfunction
+
+  // Full rate from a core reset on, so that blocks 0 to 431 are stored and block 431 starts last.
+  // The input stays on and is ignored after the overflow.
+  task automatic start_overflow();
+    input_mode = FULL;
+    source = RANDOM;
+    pulse_core_reset(4);
+    @(negedge clk);
+    current().last_block = 24*overflow_cycle/256 - 1;
+  endtask
+
+  // A COMMIT write once no stored block is left to start: acknowledged as one that the core copies
+  // at once, it changes nothing but STATUS.commit_dropped
+  task automatic dropped_commit(input string what, input bit read_block = 1'b1);
+    logic [31:0] unused;
+    logic [31:0] data;
+    bit acked;
+    int previous;
+    previous = current().last_commit_block();
+    cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
+    if (!acked)
+      fail($sformatf("%s was not acknowledged", what));
+    else if (ack_edges > COMMIT_ACK_EDGES)
+      fail($sformatf("%s acknowledged %0d cycles after the port registered it, at most %0d expected",
+                     what, ack_edges, COMMIT_ACK_EDGES));
+    else begin
+      copy_ack_edges = ack_edges;
+      $display("[%s] cycle %0d: %s acknowledged %0d cycles after it was registered", test_name, cycle,
+               what, ack_edges);
+    end
+    dropped_expected = 1'b1;
+    check_status(1'b1, 1'b0, {"after the ", what});
+    if (read_block) begin
+      reg_read(REG_COMMIT_BLOCK, data);
+      if (int'(data) != previous)
+        fail($sformatf("COMMIT_BLOCK reads %0d after the %s, expected %0d", data, what, previous));
+    end
+  endtask
+
+  // After an overflow: commit A is taken at a stored block start, B waits for the standby bank that
+  // A left and is dropped when the last stored block starts, and two more are dropped at once
+  task automatic commits_after_overflow();
+    eq_stream_model seg;
+    eq_config_t snapshot;
+    logic [31:0] unused;
+    realtime last_start;
+    realtime expected_ack;
+    bit acked;
+    int edges;
+    int first;
+    seg = current();
+    seg.pending_commits++;
+    snapshot = regs;
+    cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
+    if (!acked || ack_edges > COMMIT_ACK_EDGES)
+      fail($sformatf("commit after the overflow acknowledged %0d cycles after it was registered, at most %0d expected",
+                     ack_edges, COMMIT_ACK_EDGES));
+
+    // A was copied after the edge that registered it and acknowledged ack_edges later, so the
+    // acknowledge of a copy rises at most at the ack_edges-th cfg_clk edge after the copy. The old
+    // bank stays in use until the sums word of A's last old block, at least 106 cycles after that
+    // block's start, so B waits until block 431 starts. From the next cycle, in which that start
+    // reaches the engine, the core no longer waits for the bank, and the reset was released so
+    // that a cfg_clk edge follows that cycle's clk edge within one clk period. A copy in that
+    // cycle is acknowledged exactly at the ack_edges-th cfg_clk edge after it, a copy one cycle
+    // later at least one cfg_clk edge later, and one a cycle earlier one cfg_clk edge earlier.
+    edges = ack_edges;
+    copy_ack_edges = ack_edges;
+    last_start = input_cycle_time(FULL_RATE_LAST_START_CYCLE + 1);
+    expected_ack = cfg_edge_after(last_start) + real'(edges - 1) * cfg_period;
+    cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
+    if (!acked)
+      fail("commit waiting for the standby bank at the last block start was not acknowledged");
+    else if (ack_rise_time > expected_ack + 0.01)
+      fail($sformatf("commit waiting for the standby bank was copied after block %0d started: acknowledged %0.1f ns after that cycle's clk edge, %0.1f ns expected for a copy in that cycle",
+                     seg.last_block, ack_rise_time - last_start, expected_ack - last_start));
+    else if (ack_rise_time < expected_ack - 0.01)
+      fail($sformatf("commit waiting for the standby bank was copied before block %0d started: acknowledged %0.1f ns after that cycle's clk edge, %0.1f ns expected",
+                     seg.last_block, ack_rise_time - last_start, expected_ack - last_start));
+    else
+      $display("[%s] cycle %0d: commit waiting for the standby bank copied in the cycle after block %0d starts",
+               test_name, cycle, seg.last_block);
+    dropped_expected = 1'b1;
+
+    resolve_commit(seg, snapshot, 1'b1, 1'b0, first);
+    if (first < seg.last_block - 8 || first > seg.last_block)
+      fail($sformatf("commit after the overflow starts at block %0d, the case needs block %0d to %0d",
+                     first, seg.last_block - 8, seg.last_block));
+    check_status(1'b1, 1'b0, "after the drop at the last block start");
+    dropped_commit("third COMMIT write after the overflow");
+    dropped_commit("fourth COMMIT write after the overflow");
+  endtask
+
+  // Commits registered in ten consecutive clk cycles up to the start of block 431, one reset period
+  // each. Each is acknowledged as fast as commit A, so the core copies it within the cfg_clk cycle
+  // after the registering edge, at the same delay every time, and one of the ten copies falls in the
+  // cycle in which block 431 starts. Each must end in one of the two documented ways, taken at that
+  // start or dropped, and once one is dropped every later one must be dropped too.
+  task automatic commits_near_last_start();
+    logic [31:0] unused;
+    logic [31:0] status;
+    logic [31:0] block;
+    realtime registration;
+    bit acked;
+    bit dropped_seen;
+    string outcomes;
+    dropped_seen = 1'b0;
+    outcomes = "";
+    for (int offset = 10; offset >= 1; offset--) begin
+      input_mode = FULL;
+      source = RANDOM;
+      pulse_core_reset_aligned(4, FULL_RATE_LAST_START_CYCLE, cfg_period - real'(offset) * clk_period);
+      @(negedge clk);
+      current().last_block = 24*overflow_cycle/256 - 1;
+      registration = cfg_edge_after(input_cycle_time(FULL_RATE_LAST_START_CYCLE)) - cfg_period;
+      wait_input_cycle(FULL_RATE_LAST_START_CYCLE - 30);
+      #(registration - cfg_period - 0.5 - $realtime);
+      cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
+      if (!acked)
+        fail($sformatf("commit registered %0d cycles before the last block start was not acknowledged", offset));
+      else if (ack_edges != copy_ack_edges)
+        fail($sformatf("commit registered %0d cycles before the last block start acknowledged after %0d cycles, commit A after %0d",
+                       offset, ack_edges, copy_ack_edges));
+      reg_read(REG_STATUS, status);
+      reg_read(REG_COMMIT_BLOCK, block);
+      if (status[1:0] !== 2'b01 || status[31:3] !== '0)
+        fail($sformatf("STATUS reads %08h after a commit near the last block start", status));
+      if (status[2] === 1'b1 && block === 32'd0) begin
+        dropped_seen = 1'b1;
+        dropped_expected = 1'b1;
+        outcomes = {outcomes, " dropped"};
+      end else if (status[2] === 1'b0 && int'(block) == current().last_block + 1) begin
+        if (dropped_seen)
+          fail($sformatf("commit registered %0d cycles before the last block start was taken, an earlier one was dropped",
+                         offset));
+        outcomes = {outcomes, " taken"};
+      end else begin
+        fail($sformatf("commit registered %0d cycles before the last block start: STATUS %08h, COMMIT_BLOCK %0d",
+                       offset, status, block));
+      end
+    end
+    $display("[%s] cycle %0d: commits registered 10 to 1 cycles before the last block start:%s", test_name, cycle,
+             outcomes);
+    if (!dropped_seen)
+      fail("no commit near the last block start was dropped");
+  endtask
+
+  // Core reset alone in mid-traffic after a drop, and a commit in the first cycle after it
+  task automatic core_reset_after_drop();
+    eq_stream_model seg;
+    eq_config_t snapshot;
+    eq_config_t c;
+    logic [31:0] unused;
+    realtime answer;
+    realtime expected_ack;
+    bit acked;
+    int first;
+    c = channel_config(2, 1);
+    c.angle[1] = 8'd7;
+    write_config(c);
+    start_overflow();
+    wait_input_cycle(FULL_RATE_LAST_START_CYCLE + 1);
+
+    // the reset must fall while the stored blocks still leave, so COMMIT_BLOCK is not read here
+    dropped_commit("COMMIT write after the last stored block started", 1'b0);
+    if (cycle - last_output_cycle > 2)
+      fail($sformatf("FEC words stopped %0d cycles before the core reset after the drop", cycle - last_output_cycle));
+
+    // The commit request is in the core long before edge 36, and the reset is released so that a
+    // cfg_clk edge follows edge 36 within one clk period, so only a copy at edge 36 is acknowledged
+    // exactly at the edge computed below
+    fork
+      pulse_core_reset_aligned(20, CORE_ANSWER_EDGE - 1 - first_input_cycle);
+      begin
+        @(posedge rst_n);
+        @(negedge clk);
+        seg = current();
+        seg.pending_commits++;
+        snapshot = regs;
+        cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
+        answer = release_time + real'(CORE_ANSWER_EDGE - 1) * clk_period;
+        expected_ack = cfg_edge_after(answer) + real'(copy_ack_edges - 1) * cfg_period;
+        if (!acked)
+          fail("commit written in the first cycle after the core reset was not acknowledged");
+        else if (ack_rise_time > expected_ack + 0.01 || ack_rise_time < expected_ack - 0.01)
+          fail($sformatf("commit written in the first cycle after the core reset acknowledged %0.1f ns after edge %0d, %0.1f ns expected for a copy at that edge",
+                         ack_rise_time - answer, CORE_ANSWER_EDGE, expected_ack - answer));
+        resolve_commit(seg, snapshot, acked, 1'b1, first);
+        if (first != 0)
+          fail($sformatf("commit written in the first cycle after the core reset starts at block %0d, expected 0", first));
+      end
+    join
+    check_status(1'b0, 1'b0, "after the core reset that followed the drop");
+    wait_cycles(800);
+    drain_and_check(1'b0);
+  endtask
+
+  // Register reset alone during a COMMIT write that the core has copied and dropped
+  task automatic cfg_reset_during_drop();
+    logic [31:0] unused;
+    logic [31:0] data;
+    bit acked;
+    start_overflow();
+    wait_input_cycle(FULL_RATE_LAST_START_CYCLE + 1);
+    dropped_commit("COMMIT write after the last stored block started");
+
+    // The core copies and drops within a few clk cycles of the request, and the register reset
+    // falls 15 ns after the port registered it, ahead of the acknowledge
+    fork
+      begin
+        cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
+        $display("[%s] cycle %0d: register reset during a dropped commit, acknowledge %s", test_name, cycle,
+                 acked ? "seen" : "lost");
+        cfg_access(1'b0, REG_TAP, 32'd0, data, acked, 1'b1);
+        if (!acked)
+          fail("the read held through the register reset was not acknowledged");
+        else if (data !== 32'd32)
+          fail($sformatf("TAP 0 reads %08h after the register reset, expected 00000020", data));
+        else if (last_ack_edge != FIRST_ACK_EDGE)
+          fail($sformatf("first acknowledge after the register reset sampled at edge %0d, expected %0d",
+                         last_ack_edge, FIRST_ACK_EDGE));
+      end
+      begin
+        repeat (3) @(posedge cfg_clk);
+        pulse_cfg_reset(4);
+      end
+    join
+    check_status(1'b1, 1'b0, "after a register reset during a dropped commit");
+    reg_read(REG_COMMIT_BLOCK, data);
+    if (data !== 32'd0)
+      fail($sformatf("COMMIT_BLOCK reads %0d after a register reset during a dropped commit", data));
+    reg_check(REG_CTRL);
+    reg_check(REG_ANGLES);
+    dropped_commit("COMMIT write after the register reset");
+    drain_and_check(1'b1);
+  endtask
+
   // The overflow cycle exactly: one word less leaves the flag clear
   task automatic run_overflow();
     logic [31:0] data;
     source = RANDOM;
     full_rate_words(overflow_cycle, -1);
     drain_and_check(1'b0);
-    full_rate_words(overflow_cycle + 1, 24*overflow_cycle/256 - 1);
+    write_config(channel_config(1, 1));
+    full_rate_words(overflow_cycle + 1, 24*overflow_cycle/256 - 1, FULL_RATE_LAST_START_CYCLE + 1);
+    wait_input_cycle(overflow_cycle + 40);
+    commits_after_overflow();
     drain_and_check(1'b1);
 
     pulse_core_reset(4);
     reg_read(REG_STATUS, data);
     if (data[0] !== 1'b0)
       fail("STATUS overflow still set after a core reset");
+    if (data[1] !== 1'b0)
+      fail("STATUS commit busy set after a core reset");
+    check_status_bits(data, "after a core reset that followed a drop");
     input_mode = FULL;
     wait_cycles(300);
     drain_and_check(1'b0);
+
+    commits_near_last_start();
+    drain_and_check(1'b1);
   endtask
 
   // Commits in mid-traffic with idle slots
@@ -1099,7 +1421,7 @@ module belitung_tb;
 
   // Watchdog
   initial begin
-    #(60000.0);
+    #(150000.0);
     $display("ERROR [%s] watchdog: run did not finish", test_name);
     $display("BENCH FAIL: watchdog in run %s", test_name);
     $finish;
diff --git a/tb/eq_ref_pkg.sv b/tb/eq_ref_pkg.sv
index 85382c9..58667e7 100644
--- a/tb/eq_ref_pkg.sv
+++ b/tb/eq_ref_pkg.sv
@@ -11,6 +11,18 @@ package eq_ref_pkg;
   localparam int FIRST_ACK_EDGE = 6;
   localparam int FULL_RATE_OVERFLOW_CYCLE = 4610;
 
+  // The core leaves reset at edge 3 and holds it for 32 cycles, so it answers from edge 36
+  localparam int CORE_ANSWER_EDGE = 36;
+
+  // A commit copied at once: the request level rises at the registering edge or the next one,
+  // crosses two clk stages and is copied well within one cfg_clk cycle, and the acknowledge
+  // crosses two cfg_clk stages before the port raises cfg_ack. That is four edges at most, one
+  // less than the planned figure of about five.
+  localparam int COMMIT_ACK_EDGES = 4;
+
+  // Start of block 431, the last one stored after the overflow above, from the model's schedule
+  localparam int FULL_RATE_LAST_START_CYCLE = 4763;
+
   // Register map
   localparam logic [15:0] REG_ID             = 16'h000;
   localparam logic [15:0] REG_CTRL           = 16'h001;
