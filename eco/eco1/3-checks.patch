diff --git a/scripts/x_check.signals b/scripts/x_check.signals
index e8c4d83..3fcb24f 100644
--- a/scripts/x_check.signals
+++ b/scripts/x_check.signals
@@ -45,3 +45,9 @@ u_collector.block_done
 u_collector.sums_valid
 u_sequencer.bank_read_enable
 u_sequencer.valid_delay
+
+# Commit drop after an overflow
+u_scheduler.overflow_drained
+u_control.u_core_shadow.shadow_pending
+u_control.u_core_shadow.commit_dropped
+cfg_rdata[2]
