diff --git a/design.json b/design.json
index a041ca1..ce528c7 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,13 @@
       "+test=commit_race",
       "+test=double_commit",
       "+test=reset_defaults",
-      "+test=vectors"
+      "+test=vectors",
+      "+test=replace",
+      "+test=replace_take",
+      "+test=replace_table_send",
+      "+test=replace_overflow",
+      "+test=replace_core_reset",
+      "+test=replace_cfg_reset"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/scripts/x_check.signals b/scripts/x_check.signals
index 3fcb24f..6c1e98f 100644
--- a/scripts/x_check.signals
+++ b/scripts/x_check.signals
@@ -51,3 +51,7 @@ u_scheduler.overflow_drained
 u_control.u_core_shadow.shadow_pending
 u_control.u_core_shadow.commit_dropped
 cfg_rdata[2]
+
+# Replacement of a waiting shadow
+u_control.u_engine.shadow_open
+u_control.u_core_shadow.shadow_renew
diff --git a/tb/belitung_tb.sv b/tb/belitung_tb.sv
index 1a96d34..5295b79 100644
--- a/tb/belitung_tb.sv
+++ b/tb/belitung_tb.sv
@@ -12,7 +12,7 @@ module belitung_tb;
   localparam int FIGURE_START = 264;
   localparam int FIGURE_WINDOW = 2640;
 
-  typedef enum int {IDLE, FULL, LINE, GAPPY, SPARSE, VECTORS} input_mode_t;
+  typedef enum int {IDLE, FULL, LINE, GAPPY, SPARSE, VECTORS, PAUSED} input_mode_t;
   typedef enum int {CHANNEL, RANDOM, ZERO_OVERLAP, ZERO_EVEN_START} source_t;
 
   // Clocks
@@ -203,6 +203,11 @@ module belitung_tb;
         return burst_on;
       end
       VECTORS: return (vector_next < vector_input.size()) ? vector_input[vector_next][432] : 1'b0;
+      PAUSED: begin
+        int c;
+        c = since_release + 1 - first_input_cycle;
+        return c < PAUSE_FROM_CYCLE || c >= PAUSE_TO_CYCLE;
+      end
       default: return 1'b0;
     endcase
   endfunction
@@ -1352,6 +1357,383 @@ module belitung_tb;
     drain_and_check(1'b0);
   endtask
 
+  // Replacement of a waiting shadow
+  int ack_edges_max = 0;
+
+  // The master's next access must start at an exact time, so it may not be late
+  task automatic wait_until(input realtime moment);
+    if (moment < $realtime)
+      fail($sformatf("stimulus %0.1f ns late for its aligned access", $realtime - moment));
+    else
+      #(moment - $realtime);
+  endtask
+
+  // A COMMIT write, acknowledged within the bound
+  task automatic bounded_commit(input string what, output bit acked);
+    logic [31:0] unused;
+    cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
+    if (!acked) begin
+      fail($sformatf("%s was not acknowledged", what));
+    end else if (ack_edges > COMMIT_ACK_BOUND_EDGES) begin
+      fail($sformatf("%s acknowledged %0d cycles after the port registered it, the bound is %0d",
+                     what, ack_edges, COMMIT_ACK_BOUND_EDGES));
+    end else begin
+      if (ack_edges > ack_edges_max)
+        ack_edges_max = ack_edges;
+      $display("[%s] cycle %0d: %s acknowledged %0d cycles after it was registered", test_name, cycle,
+               what, ack_edges);
+    end
+  endtask
+
+  task automatic check_commit_state(input bit busy, input int commit_block, input int started,
+                                    input string when);
+    logic [31:0] data;
+    check_status(1'b0, busy, when);
+    reg_read(REG_COMMIT_BLOCK, data);
+    if (int'(data) != commit_block)
+      fail($sformatf("COMMIT_BLOCK reads %0d %s, expected %0d", data, when, commit_block));
+    reg_read(REG_BLOCKS_STARTED, data);
+    if (int'(data) != started)
+      fail($sformatf("BLOCKS_STARTED reads %0d %s, expected %0d", data, when, started));
+  endtask
+
+  function automatic eq_config_t replacement_config(int k);
+    eq_config_t c;
+    c = channel_config(1 + k % 2, 1);
+    c.angle[k % 3] = 8'(c.angle[k % 3] + 8'd24 * 8'(k + 1));
+    c.tap[k % 3][1] = 7'(c.tap[k % 3][1] - 7'(k + 1));
+    for (int h = k % 4; h < 16; h += 4)
+      c.dfe[k % 3][h] = 8'(c.dfe[k % 3][h] + 8'(3 * (k + 1)));
+    return c;
+  endfunction
+
+  // Input stopped after a block start, so that a shadow waits behind no block
+  task automatic stop_input(output int started);
+    logic [31:0] data;
+    input_mode = IDLE;
+    wait_cycles(300);
+    reg_read(REG_BLOCKS_STARTED, data);
+    started = int'(data);
+  endtask
+
+  // Input stopped without an overflow: the first commit waits, the second and third replace it,
+  // and only the third is applied, from the block that starts first when the input resumes
+  task automatic run_replace();
+    eq_stream_model seg;
+    eq_config_t newest;
+    bit acked;
+    int started;
+    int previous;
+    int first;
+    commit_config(channel_config(1, 1));
+    input_mode = LINE;
+    wait_cycles(1500);
+    stop_input(started);
+    seg = current();
+    previous = seg.last_commit_block();
+
+    for (int k = 0; k < 3; k++) begin
+      string what;
+      what = (k == 0) ? "first COMMIT write with the input stopped"
+                      : $sformatf("COMMIT write %0d behind the waiting shadow", k + 1);
+      if (k < 2)
+        write_config(random_config());
+      else
+        write_config(replacement_config(0));
+      bounded_commit(what, acked);
+      check_commit_state(1'b1, previous, started, {"after the ", what});
+    end
+    newest = regs;
+
+    seg.pending_commits++;
+    input_mode = LINE;
+    resolve_commit(seg, newest, 1'b1, 1'b0, first);
+    if (first != started + 1)
+      fail($sformatf("the newest commit starts at block %0d, expected %0d", first, started + 1));
+    wait_cycles(1500);
+    drain_and_check(1'b0);
+    $display("[%s] longest COMMIT acknowledge %0d cycles after registration, bound %0d", test_name,
+             ack_edges_max, COMMIT_ACK_BOUND_EDGES);
+  endtask
+
+  // A shadow waits through the input pause, and the next COMMIT write reaches the core around the
+  // cycle in which block 28, the first after the pause, takes that shadow. One reset period per
+  // offset, four consecutive clk cycles. A fast acknowledge means a replacement, so the waiting
+  // commit is never applied. A slow one means the take came first, so the waiting commit runs
+  // from block 29 and the new one waited for the standby bank until block 28's sums word was back.
+  task automatic run_replace_take();
+    eq_stream_model seg;
+    eq_config_t waiting;
+    eq_config_t newest;
+    realtime registration;
+    bit acked;
+    bit taken_seen;
+    bit replaced_seen;
+    int take_cycle;
+    int first;
+    string outcomes;
+    take_cycle = PAUSED_START_CYCLE + 1;
+    taken_seen = 1'b0;
+    replaced_seen = 1'b0;
+    outcomes = "";
+    for (int offset = 5; offset >= 2; offset--) begin
+      waiting = replacement_config(offset);
+      write_config(waiting);
+      input_mode = PAUSED;
+      pulse_core_reset_aligned(4, take_cycle, cfg_period - real'(offset) * clk_period);
+      @(negedge clk);
+      seg = current();
+      wait_input_cycle(PAUSE_FROM_CYCLE + 200);
+      seg.pending_commits++;
+      bounded_commit("COMMIT write in the pause", acked);
+      check_commit_state(1'b1, 0, PAUSED_START_BLOCK, "in the pause");
+      newest = replacement_config(offset + 1);
+      write_config(newest);
+      newest = regs;
+
+      registration = cfg_edge_after(input_cycle_time(take_cycle)) - cfg_period;
+      wait_input_cycle(take_cycle - 30);
+      wait_until(registration - cfg_period - 0.5);
+      seg.pending_commits++;
+      bounded_commit($sformatf("COMMIT write registered %0d cycles before the take", offset), acked);
+      if (ack_edges > COMMIT_ACK_EDGES) begin
+        taken_seen = 1'b1;
+        outcomes = {outcomes, " taken"};
+        seg.add_commit(PAUSED_START_BLOCK + 1, waiting);
+      end else begin
+        if (taken_seen)
+          fail($sformatf("COMMIT write registered %0d cycles before the take replaced the shadow, an earlier one did not",
+                         offset));
+        replaced_seen = 1'b1;
+        outcomes = {outcomes, " replaced"};
+      end
+      seg.pending_commits--;
+      resolve_commit(seg, newest, 1'b1, 1'b0, first);
+      if (first <= PAUSED_START_BLOCK + 1)
+        fail($sformatf("the newest commit starts at block %0d, after block %0d", first, PAUSED_START_BLOCK + 1));
+      wait_cycles(300);
+      drain_and_check(1'b0);
+    end
+    $display("[%s] cycle %0d: COMMIT writes registered 5 to 2 cycles before the take:%s", test_name, cycle,
+             outcomes);
+    $display("[%s] longest COMMIT acknowledge %0d cycles after registration, bound %0d", test_name,
+             ack_edges_max, COMMIT_ACK_BOUND_EDGES);
+    if (!taken_seen || !replaced_seen)
+      fail("the offsets did not reach both a replacement and a take");
+  endtask
+
+  // COMMIT writes that reach the core in the seven clk cycles from the first in which the core
+  // answers after a core reset, while it sends the default table, one reset period each, with the
+  // input stopped. Two more follow before
+  // block 0, which then runs with the newest fields.
+  task automatic run_replace_table_send();
+    eq_stream_model seg;
+    realtime registration;
+    bit acked;
+    int first;
+    for (int offset = 8; offset >= 2; offset--) begin
+      input_mode = IDLE;
+      write_config(replacement_config(offset));
+      pulse_core_reset_aligned(20, CORE_ANSWER_EDGE + 6 - 1 - first_input_cycle,
+                               cfg_period - real'(offset) * clk_period);
+      @(negedge clk);
+      seg = current();
+      registration = cfg_edge_after(release_time + real'(CORE_ANSWER_EDGE + 5) * clk_period) - cfg_period;
+      wait_until(registration - cfg_period - 0.5);
+      bounded_commit($sformatf("COMMIT write registered %0d cycles before edge %0d", offset,
+                               CORE_ANSWER_EDGE + 6), acked);
+      check_commit_state(1'b0, 0, 0, "after a commit in the default table send");
+      for (int k = 1; k < 3; k++) begin
+        write_config(replacement_config(offset + k));
+        bounded_commit($sformatf("COMMIT write %0d before block 0", k + 1), acked);
+        check_commit_state(1'b0, 0, 0, "after a commit before block 0");
+      end
+
+      seg.pending_commits++;
+      input_mode = LINE;
+      resolve_commit(seg, regs, 1'b1, 1'b1, first);
+      if (first != 0)
+        fail($sformatf("the newest commit before block 0 starts at block %0d", first));
+      wait_cycles(300);
+      drain_and_check(1'b0);
+    end
+    $display("[%s] longest COMMIT acknowledge %0d cycles after registration, bound %0d", test_name,
+             ack_edges_max, COMMIT_ACK_BOUND_EDGES);
+  endtask
+
+  // After the overflow: commits registered in four consecutive clk cycles around the last block
+  // start, one reset period each, each with a second COMMIT write right behind it. The first is
+  // taken at the last start or dropped, and the second always finds the drop state.
+  task automatic run_replace_overflow();
+    eq_stream_model seg;
+    eq_config_t snapshot;
+    logic [31:0] status;
+    logic [31:0] block;
+    realtime registration;
+    bit acked;
+    bit taken_seen;
+    bit dropped_seen;
+    string outcomes;
+    int target;
+    write_config(channel_config(1, 1));
+    snapshot = regs;
+    target = FULL_RATE_LAST_START_CYCLE - 8;
+    taken_seen = 1'b0;
+    dropped_seen = 1'b0;
+    outcomes = "";
+    for (int offset = 6; offset >= 3; offset--) begin
+      input_mode = FULL;
+      source = RANDOM;
+      dropped_expected = 1'b0;
+      pulse_core_reset_aligned(4, target, cfg_period - real'(offset) * clk_period);
+      @(negedge clk);
+      seg = current();
+      seg.last_block = 24*overflow_cycle/256 - 1;
+      registration = cfg_edge_after(input_cycle_time(target)) - cfg_period;
+      wait_input_cycle(target - 30);
+      wait_until(registration - cfg_period - 0.5);
+      seg.pending_commits++;
+      bounded_commit($sformatf("COMMIT write registered %0d cycles before cycle %0d", offset, target), acked);
+      bounded_commit("COMMIT write behind it", acked);
+      if (ack_edges > COMMIT_ACK_EDGES)
+        fail($sformatf("COMMIT write behind it acknowledged after %0d cycles, a drop at once takes %0d at most",
+                       ack_edges, COMMIT_ACK_EDGES));
+      dropped_expected = 1'b1;
+      reg_read(REG_STATUS, status);
+      reg_read(REG_COMMIT_BLOCK, block);
+      check_status_bits(status, "after two commits at the last block start");
+      if (status[1:0] !== 2'b01)
+        fail($sformatf("STATUS reads %08h after two commits at the last block start", status));
+      if (block === 32'd0) begin
+        dropped_seen = 1'b1;
+        outcomes = {outcomes, " dropped"};
+      end else if (int'(block) == seg.last_block + 1) begin
+        if (dropped_seen)
+          fail($sformatf("commit registered %0d cycles before cycle %0d was taken, an earlier one was dropped",
+                         offset, target));
+        taken_seen = 1'b1;
+        outcomes = {outcomes, " taken"};
+        seg.add_commit(int'(block), snapshot);
+      end else begin
+        fail($sformatf("COMMIT_BLOCK reads %0d after two commits at the last block start", block));
+      end
+      seg.pending_commits--;
+    end
+    $display("[%s] cycle %0d: commits registered 6 to 3 cycles before cycle %0d:%s", test_name, cycle, target,
+             outcomes);
+    if (!taken_seen || !dropped_seen)
+      fail("the offsets did not reach both a take at the last block start and a drop");
+    drain_and_check(1'b1);
+  endtask
+
+  // Core reset alone while a COMMIT write replaces a waiting shadow, falling just before the edge
+  // that registers the write or one cfg_clk cycle later, before its acknowledge is back. The port
+  // still holds the request, so the core copies it in the first cycle after the reset, and it
+  // applies from block 0.
+  task automatic run_replace_core_reset();
+    eq_stream_model seg;
+    eq_config_t newest;
+    realtime answer;
+    realtime expected_ack;
+    bit acked;
+    int started;
+    int previous;
+    int first;
+    int copy_edges;
+    commit_config(channel_config(1, 1));
+    for (int delay = 0; delay <= 1; delay++) begin
+      input_mode = LINE;
+      wait_cycles(1000);
+      stop_input(started);
+      seg = current();
+      previous = seg.last_commit_block();
+      write_config(replacement_config(delay));
+      bounded_commit("COMMIT write with the input stopped", acked);
+      copy_edges = ack_edges;
+      check_commit_state(1'b1, previous, started, "with the input stopped");
+      write_config(replacement_config(delay + 1));
+      newest = regs;
+      next_segment_commits = 1;
+      fork
+        bounded_commit("COMMIT write through the core reset", acked);
+        begin
+          repeat (delay + 1) @(posedge cfg_clk);
+          #(1.0);
+          pulse_core_reset_aligned(20, CORE_ANSWER_EDGE - 1 - first_input_cycle);
+        end
+      join
+      answer = release_time + real'(CORE_ANSWER_EDGE - 1) * clk_period;
+      expected_ack = cfg_edge_after(answer) + real'(copy_edges - 1) * cfg_period;
+      if (acked && (ack_rise_time > expected_ack + 0.01 || ack_rise_time < expected_ack - 0.01))
+        fail($sformatf("COMMIT write through the core reset acknowledged %0d ns after edge %0d, %0.1f ns expected for a copy at that edge",
+                       int'(ack_rise_time - answer), CORE_ANSWER_EDGE, expected_ack - answer));
+      check_status(1'b0, 1'b0, "after the core reset");
+      input_mode = LINE;
+      resolve_commit(current(), newest, acked, 1'b1, first);
+      if (first != 0)
+        fail($sformatf("COMMIT write through the core reset starts at block %0d, expected 0", first));
+    end
+    wait_cycles(1000);
+    drain_and_check(1'b0);
+  endtask
+
+  // Register reset alone while a COMMIT write replaces a waiting shadow, falling two or three
+  // cfg_clk cycles after the write was registered, and a read held through it. The replacement
+  // has been copied, so it stands and is applied when the input resumes.
+  task automatic run_replace_cfg_reset();
+    eq_stream_model seg;
+    eq_config_t newest;
+    logic [31:0] unused;
+    logic [31:0] data;
+    bit acked;
+    int started;
+    int previous;
+    int first;
+    commit_config(channel_config(1, 1));
+    for (int delay = 2; delay <= 3; delay++) begin
+      input_mode = LINE;
+      wait_cycles(1000);
+      stop_input(started);
+      seg = current();
+      previous = seg.last_commit_block();
+      write_config(replacement_config(delay));
+      bounded_commit("COMMIT write with the input stopped", acked);
+      check_commit_state(1'b1, previous, started, "with the input stopped");
+      write_config(replacement_config(delay + 1));
+      newest = regs;
+      fork
+        begin
+          cfg_access(1'b1, REG_COMMIT, 32'd0, unused, acked);
+          $display("[%s] cycle %0d: register reset during a replacement, acknowledge %s", test_name, cycle,
+                   acked ? "seen" : "lost");
+          cfg_access(1'b0, REG_TAP, 32'd0, data, acked, 1'b1);
+          if (!acked)
+            fail("the read held through the register reset was not acknowledged");
+          else if (data !== 32'd32)
+            fail($sformatf("TAP 0 reads %08h after the register reset, expected 00000020", data));
+          else if (last_ack_edge != FIRST_ACK_EDGE)
+            fail($sformatf("first acknowledge after the register reset sampled at edge %0d, expected %0d",
+                           last_ack_edge, FIRST_ACK_EDGE));
+        end
+        begin
+          repeat (delay) @(posedge cfg_clk);
+          pulse_cfg_reset(4);
+        end
+      join
+      check_commit_state(1'b1, previous, started, "after the register reset");
+      reg_check(REG_CTRL);
+      reg_check(REG_ANGLES);
+
+      seg.pending_commits++;
+      input_mode = LINE;
+      resolve_commit(seg, newest, 1'b1, 1'b0, first);
+      if (first != started + 1)
+        fail($sformatf("the replacement starts at block %0d, expected %0d", first, started + 1));
+    end
+    wait_cycles(1000);
+    drain_and_check(1'b0);
+  endtask
+
   // Vectors written by the model
   task automatic read_hex(input string path, output logic [432:0] values [$]);
     int file;
@@ -1469,6 +1851,12 @@ module belitung_tb;
       "double_commit": run_double_commit();
       "reset_defaults": run_reset_defaults();
       "vectors": run_vectors();
+      "replace": run_replace();
+      "replace_take": run_replace_take();
+      "replace_table_send": run_replace_table_send();
+      "replace_overflow": run_replace_overflow();
+      "replace_core_reset": run_replace_core_reset();
+      "replace_cfg_reset": run_replace_cfg_reset();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     if (errors == 0 && moved_figures())
diff --git a/tb/eq_ref_pkg.sv b/tb/eq_ref_pkg.sv
index 58667e7..5e0b355 100644
--- a/tb/eq_ref_pkg.sv
+++ b/tb/eq_ref_pkg.sv
@@ -20,6 +20,19 @@ package eq_ref_pkg;
   // less than the planned figure of about five.
   localparam int COMMIT_ACK_EDGES = 4;
 
+  // Longest COMMIT acknowledge outside a core reset: a request that meets a take waits until the
+  // sums word of the taking block is back, at most 111 clk cycles for a block in row 3
+  localparam int COMMIT_ACK_BOUND_EDGES = 15;
+
+  // Full rate with a pause from the first accepted cycle on, from the model's schedule: block 28
+  // is the first to start after the pause. The slot counter runs from the end of the core reset,
+  // one slot ahead of the first accepted cycle, so the block runs in tile 3 (row 3), whose sums
+  // word comes back last.
+  localparam int PAUSE_FROM_CYCLE = 300;
+  localparam int PAUSE_TO_CYCLE = 1501;
+  localparam int PAUSED_START_BLOCK = 28;
+  localparam int PAUSED_START_CYCLE = 1518;
+
   // Start of block 431, the last one stored after the overflow above, from the model's schedule
   localparam int FULL_RATE_LAST_START_CYCLE = 4763;
 
diff --git a/tests/bench/runs.txt b/tests/bench/runs.txt
index 49a8e94..3dad58b 100644
--- a/tests/bench/runs.txt
+++ b/tests/bench/runs.txt
@@ -10,3 +10,9 @@
 +test=double_commit
 +test=reset_defaults
 +test=vectors
++test=replace
++test=replace_take
++test=replace_table_send
++test=replace_overflow
++test=replace_core_reset
++test=replace_cfg_reset
