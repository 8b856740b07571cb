diff --git a/rtl/top/belitung_eq.sv b/rtl/top/belitung_eq.sv
index 95f14e4..5d14da3 100644
--- a/rtl/top/belitung_eq.sv
+++ b/rtl/top/belitung_eq.sv
@@ -42,30 +42,32 @@ module belitung_eq
   logic [SUMS_W-1:0] sums_data;
   logic [31:0]       sums_block;
   logic              overflow;
+  logic              overflow_drained;
   logic [BC_W-1:0]   bc_word;
 
   eq_control u_control (
-    .clk          (clk),
-    .cfg_clk      (cfg_clk),
-    .rst_n        (rst_n),
-    .cfg_rst_n    (cfg_rst_n),
-    .scan_en      (scan_en),
-    .cfg_req      (cfg_req),
-    .cfg_we       (cfg_we),
-    .cfg_addr     (cfg_addr),
-    .cfg_wdata    (cfg_wdata),
-    .cfg_ack      (cfg_ack),
-    .cfg_rdata    (cfg_rdata),
-    .core_rst     (core_rst),
-    .input_enable (input_enable),
-    .block_start  (block_start),
-    .block_number (block_number),
-    .set_ready    (set_ready),
-    .sums_valid   (sums_valid),
-    .sums_data    (sums_data),
-    .sums_block   (sums_block),
-    .overflow     (overflow),
-    .bc_word      (bc_word)
+    .clk              (clk),
+    .cfg_clk          (cfg_clk),
+    .rst_n            (rst_n),
+    .cfg_rst_n        (cfg_rst_n),
+    .scan_en          (scan_en),
+    .cfg_req          (cfg_req),
+    .cfg_we           (cfg_we),
+    .cfg_addr         (cfg_addr),
+    .cfg_wdata        (cfg_wdata),
+    .cfg_ack          (cfg_ack),
+    .cfg_rdata        (cfg_rdata),
+    .core_rst         (core_rst),
+    .input_enable     (input_enable),
+    .block_start      (block_start),
+    .block_number     (block_number),
+    .set_ready        (set_ready),
+    .sums_valid       (sums_valid),
+    .sums_data        (sums_data),
+    .sums_block       (sums_block),
+    .overflow         (overflow),
+    .overflow_drained (overflow_drained),
+    .bc_word          (bc_word)
   );
 
   // Feeder
@@ -97,17 +99,18 @@ module belitung_eq
   logic [2:0]  cycle_phase;
 
   eq_slot_scheduler u_scheduler (
-    .clk           (clk),
-    .core_rst      (core_rst),
-    .block_written (block_written),
-    .overrun       (overrun),
-    .overflow      (overflow),
-    .set_ready     (set_ready),
-    .block_start   (block_start),
-    .block_number  (block_number),
-    .start_tile    (start_tile),
-    .start_word    (start_word),
-    .cycle_phase   (cycle_phase)
+    .clk              (clk),
+    .core_rst         (core_rst),
+    .block_written    (block_written),
+    .overrun          (overrun),
+    .overflow         (overflow),
+    .overflow_drained (overflow_drained),
+    .set_ready        (set_ready),
+    .block_start      (block_start),
+    .block_number     (block_number),
+    .start_tile       (start_tile),
+    .start_word       (start_word),
+    .cycle_phase      (cycle_phase)
   );
 
   // Feeder buffer
diff --git a/rtl/top/eq_control.sv b/rtl/top/eq_control.sv
index cf609a0..a41017a 100644
--- a/rtl/top/eq_control.sv
+++ b/rtl/top/eq_control.sv
@@ -37,6 +37,7 @@ module eq_control
   input  logic [31:0]       sums_block,
   // verilator lint_on UNUSEDSIGNAL
   input  logic              overflow,
+  input  logic              overflow_drained,
   output logic [BC_W-1:0]   bc_word
 );
 
@@ -122,6 +123,7 @@ module eq_control
 
   logic                     snap_overflow;
   logic                     snap_commit_busy;
+  logic                     snap_commit_dropped;
   logic [31:0]              snap_commit_block;
   logic [31:0]              snap_blocks_started;
   logic [3*ANGLE_W-1:0]     snap_angles;
@@ -143,6 +145,7 @@ module eq_control
     .snapshot_acknowledge (snapshot_acknowledge_cfg),
     .snap_overflow        (snap_overflow),
     .snap_commit_busy     (snap_commit_busy),
+    .snap_commit_dropped  (snap_commit_dropped),
     .snap_commit_block    (snap_commit_block),
     .snap_blocks_started  (snap_blocks_started),
     .snap_angles          (snap_angles),
@@ -159,6 +162,7 @@ module eq_control
   logic                     standby_free;
   logic                     shadow_take;
   logic                     shadow_pending;
+  logic                     commit_dropped;
   logic                     shadow_rot_en;
   logic                     shadow_ffe_en;
   logic [STEP_W-1:0]        shadow_step_rot;
@@ -174,8 +178,10 @@ module eq_control
     .commit_request     (commit_request_core),
     .commit_acknowledge (commit_acknowledge),
     .standby_free       (standby_free),
+    .overflow_drained   (overflow_drained),
     .shadow_take        (shadow_take),
     .shadow_pending     (shadow_pending),
+    .commit_dropped     (commit_dropped),
     .cfg_rot_en         (rot_en),
     .cfg_ffe_en         (ffe_en),
     .cfg_step_rot       (step_rot),
@@ -253,6 +259,7 @@ module eq_control
   always_ff @(posedge snapshot_clk) begin
     snap_overflow       <= overflow;
     snap_commit_busy    <= commit_request_core || shadow_pending;
+    snap_commit_dropped <= commit_dropped;
     snap_commit_block   <= commit_block;
     snap_blocks_started <= blocks_started;
     snap_angles         <= angles_now;
diff --git a/rtl/top/eq_core_shadow.sv b/rtl/top/eq_core_shadow.sv
index 9bc1149..53a256b 100644
--- a/rtl/top/eq_core_shadow.sv
+++ b/rtl/top/eq_core_shadow.sv
@@ -12,8 +12,10 @@ module eq_core_shadow
 
   // Engine
   input  logic                              standby_free,
+  input  logic                              overflow_drained,
   input  logic                              shadow_take,
   output logic                              shadow_pending,
+  output logic                              commit_dropped,
 
   // Register fields, stable while the request is raised
   input  logic                              cfg_rot_en,
@@ -33,15 +35,20 @@ module eq_core_shadow
   output logic [TABLE_ENTRIES*TABLE_W-1:0]  shadow_table
 );
 
-  // The copy is the commit point
+  // The copy is the commit point.
+  // Once an overflow has left no stored block to start, no block start can take a shadow again, so
+  // a waiting shadow is dropped and later copies are acknowledged and dropped at once.
   logic copy;
+  logic drop;
 
-  assign copy = commit_request && !commit_acknowledge && !shadow_pending && standby_free;
+  assign copy = commit_request && !commit_acknowledge && !shadow_pending && (standby_free || overflow_drained);
+  assign drop = overflow_drained && (copy || (shadow_pending && !shadow_take));
 
   always_ff @(posedge clk) begin
     if (reset) begin
       commit_acknowledge <= 1'b0;
       shadow_pending     <= 1'b0;
+      commit_dropped     <= 1'b0;
     end else begin
       if (copy) begin
         commit_acknowledge <= 1'b1;
@@ -49,11 +56,15 @@ module eq_core_shadow
         commit_acknowledge <= 1'b0;
       end
 
-      if (copy) begin
+      if (copy && !overflow_drained) begin
         shadow_pending <= 1'b1;
-      end else if (shadow_take) begin
+      end else if (shadow_take || overflow_drained) begin
         shadow_pending <= 1'b0;
       end
+
+      if (drop) begin
+        commit_dropped <= 1'b1;
+      end
     end
   end
 
@@ -62,7 +73,7 @@ module eq_core_shadow
 
   eq_clock_gate u_gate (
     .clk         (clk),
-    .enable      (copy && !reset),
+    .enable      (copy && !overflow_drained && !reset),
     .test_enable (scan_en),
     .gated_clk   (shadow_clk)
   );
diff --git a/rtl/top/eq_reg_file.sv b/rtl/top/eq_reg_file.sv
index 44e272b..ed6578a 100644
--- a/rtl/top/eq_reg_file.sv
+++ b/rtl/top/eq_reg_file.sv
@@ -31,6 +31,7 @@ module eq_reg_file
   // Snapshot, stable while its acknowledge is high
   input  logic                              snap_overflow,
   input  logic                              snap_commit_busy,
+  input  logic                              snap_commit_dropped,
   input  logic [31:0]                       snap_commit_block,
   input  logic [31:0]                       snap_blocks_started,
   input  logic [3*ANGLE_W-1:0]              snap_angles,
@@ -247,7 +248,7 @@ module eq_reg_file
 
   always_comb begin
     case (cfg_addr[1:0])
-      2'd0:    snapshot_value = {30'd0, snap_commit_busy, snap_overflow};
+      2'd0:    snapshot_value = {29'd0, snap_commit_dropped, snap_commit_busy, snap_overflow};
       2'd1:    snapshot_value = snap_commit_block;
       2'd2:    snapshot_value = snap_blocks_started;
       default: snapshot_value = {{(32-3*ANGLE_W){1'b0}}, snap_angles};
diff --git a/rtl/top/eq_slot_scheduler.sv b/rtl/top/eq_slot_scheduler.sv
index 31745bb..0b629c0 100644
--- a/rtl/top/eq_slot_scheduler.sv
+++ b/rtl/top/eq_slot_scheduler.sv
@@ -12,6 +12,7 @@ module eq_slot_scheduler
   input  logic        block_written,
   input  logic        overrun,
   output logic        overflow,
+  output logic        overflow_drained,
 
   // Control
   input  logic        set_ready,
@@ -98,8 +99,16 @@ module eq_slot_scheduler
     end
   end
 
+  // After an overflow no block is written again, so once the count is zero no block is left to start
+  assign overflow_drained = overflow & (waiting == '0);
+
   // Checks
   a_waiting_bound: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
     waiting <= 6'd24);
+  // A drained state that ended before a core reset would let a later commit find stale shadow flags
+  a_no_block_after_overflow: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
+    overflow |-> !block_written);
+  a_drained_holds: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
+    overflow_drained |=> overflow_drained || core_rst);
 
 endmodule
