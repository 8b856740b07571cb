diff --git a/rtl/top/eq_adapt_engine.sv b/rtl/top/eq_adapt_engine.sv
index 156ce09..6f13ad9 100644
--- a/rtl/top/eq_adapt_engine.sv
+++ b/rtl/top/eq_adapt_engine.sv
@@ -26,6 +26,7 @@ module eq_adapt_engine
 
   // Committed shadow
   input  logic                             shadow_pending,
+  input  logic                             shadow_renew,
   input  logic                             shadow_rot_en,
   input  logic                             shadow_ffe_en,
   input  logic [STEP_W-1:0]                shadow_step_rot,
@@ -34,6 +35,7 @@ module eq_adapt_engine
   input  logic [STREAMS*FFE_TAPS*TAP_W-1:0] shadow_taps,
   input  logic [TABLE_ENTRIES*TABLE_W-1:0] shadow_table,
   output logic                             shadow_take,
+  output logic                             shadow_open,
   output logic                             standby_free,
 
   // Status
@@ -176,6 +178,9 @@ module eq_adapt_engine
   assign release_now   = event_release || wait_release;
   assign init_send     = phase == INIT_TABLE && !init_table_pending;
   assign shadow_take   = take;
+  // A ready shadow may be replaced outside the cycle of a block event, and never before block 0,
+  // whose hold take follows a ready shadow by two cycles
+  assign shadow_open   = shadow_ready && block_seen && !event_now;
   assign standby_free  = bank_done[!active_bank];
 
   logic [31:0] blocks_next;
@@ -198,7 +203,13 @@ module eq_adapt_engine
 
       if (table_done) begin
         init_table_pending <= 1'b0;
-        shadow_table_sent  <= !init_table_pending;
+      end
+
+      // A replaced shadow sends its table again
+      if (shadow_renew) begin
+        shadow_table_sent <= 1'b0;
+      end else if (table_done) begin
+        shadow_table_sent <= !init_table_pending;
       end else if (take) begin
         shadow_table_sent <= 1'b0;
       end
@@ -404,7 +415,13 @@ module eq_adapt_engine
       end
 
       if (unit_done && shadow_busy) begin
-        shadow_busy        <= 1'b0;
+        shadow_busy <= 1'b0;
+      end
+
+      // and has its matrix computed again
+      if (shadow_renew) begin
+        shadow_matrix_done <= 1'b0;
+      end else if (unit_done && shadow_busy) begin
         shadow_matrix_done <= 1'b1;
       end else if (take) begin
         shadow_matrix_done <= 1'b0;
diff --git a/rtl/top/eq_control.sv b/rtl/top/eq_control.sv
index a41017a..f80350e 100644
--- a/rtl/top/eq_control.sv
+++ b/rtl/top/eq_control.sv
@@ -161,7 +161,9 @@ module eq_control
   // Core shadow
   logic                     standby_free;
   logic                     shadow_take;
+  logic                     shadow_open;
   logic                     shadow_pending;
+  logic                     shadow_renew;
   logic                     commit_dropped;
   logic                     shadow_rot_en;
   logic                     shadow_ffe_en;
@@ -180,7 +182,9 @@ module eq_control
     .standby_free       (standby_free),
     .overflow_drained   (overflow_drained),
     .shadow_take        (shadow_take),
+    .shadow_open        (shadow_open),
     .shadow_pending     (shadow_pending),
+    .shadow_renew       (shadow_renew),
     .commit_dropped     (commit_dropped),
     .cfg_rot_en         (rot_en),
     .cfg_ffe_en         (ffe_en),
@@ -218,6 +222,7 @@ module eq_control
     .sums_data       (sums_data),
     .sums_block      (sums_block[7:0]),
     .shadow_pending  (shadow_pending),
+    .shadow_renew    (shadow_renew),
     .shadow_rot_en   (shadow_rot_en),
     .shadow_ffe_en   (shadow_ffe_en),
     .shadow_step_rot (shadow_step_rot),
@@ -226,6 +231,7 @@ module eq_control
     .shadow_taps     (shadow_taps),
     .shadow_table    (shadow_table),
     .shadow_take     (shadow_take),
+    .shadow_open     (shadow_open),
     .standby_free    (standby_free),
     .blocks_started  (blocks_started),
     .commit_block    (commit_block),
diff --git a/rtl/top/eq_core_shadow.sv b/rtl/top/eq_core_shadow.sv
index 53a256b..b052612 100644
--- a/rtl/top/eq_core_shadow.sv
+++ b/rtl/top/eq_core_shadow.sv
@@ -14,7 +14,9 @@ module eq_core_shadow
   input  logic                              standby_free,
   input  logic                              overflow_drained,
   input  logic                              shadow_take,
+  input  logic                              shadow_open,
   output logic                              shadow_pending,
+  output logic                              shadow_renew,
   output logic                              commit_dropped,
 
   // Register fields, stable while the request is raised
@@ -36,12 +38,18 @@ module eq_core_shadow
 );
 
   // The copy is the commit point.
+  // A commit that finds a waiting shadow with its matrix and table ready replaces it, so that the
+  // register port never waits for a block start. The engine then prepares the shadow again, and
+  // shadow_pending simply stays high.
   // Once an overflow has left no stored block to start, no block start can take a shadow again, so
   // a waiting shadow is dropped and later copies are acknowledged and dropped at once.
+  logic fresh;
   logic copy;
   logic drop;
 
-  assign copy = commit_request && !commit_acknowledge && !shadow_pending && (standby_free || overflow_drained);
+  assign fresh        = commit_request && !commit_acknowledge && !shadow_pending && (standby_free || overflow_drained);
+  assign shadow_renew = commit_request && !commit_acknowledge && shadow_open && !overflow_drained;
+  assign copy         = fresh || shadow_renew;
   assign drop = overflow_drained && (copy || (shadow_pending && !shadow_take));
 
   always_ff @(posedge clk) begin
@@ -56,7 +64,7 @@ module eq_core_shadow
         commit_acknowledge <= 1'b0;
       end
 
-      if (copy && !overflow_drained) begin
+      if (fresh && !overflow_drained) begin
         shadow_pending <= 1'b1;
       end else if (shadow_take || overflow_drained) begin
         shadow_pending <= 1'b0;
