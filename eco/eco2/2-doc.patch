diff --git a/doc/design_review.rst b/doc/design_review.rst
index 0f2c9ce..70fd539 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -12,8 +12,15 @@ brought to zero overflow. E1 to E5 come from the review of ECO 1, which
 drops commits once an overflow has left no stored block to start, and from
 its first tests. E1 is a fault that the change does not remove, and the others
 changed its documents. G1 to G10 come from the review of the layout plan of
-release 2.0 (spare cells, the causes of hold padding and leakage recovery). The last column names the runs that now cover each
-case, or says what stays uncovered.
+release 2.0 (spare cells, the causes of hold padding and leakage recovery).
+H1 and H2 come from the review of ECO 2, in which a commit replaces a ready
+waiting shadow. That review worked the second commit behind a waiting shadow,
+a commit in the cycle of a block start and of the hold take before block 0, a
+commit during a table send or a matrix job, a commit while the standby bank is
+in use, each reset in the middle of a replacement, a snapshot in the cycle of
+one and the acknowledge bound cycle by cycle through the changed RTL, and
+found them sound. ECO 2 fixes E1. The last column names the runs that now
+cover each case, or says what stays uncovered.
 
 .. list-table::
    :header-rows: 1
@@ -180,11 +187,12 @@ case, or says what stays uncovered.
        a block start, so the register port still waits without bound until the
        input resumes or a core reset. This is release 1.1 behaviour that the
        change does not cover.
-     - None in ECO 1. The interface document tells software to read STATUS
-       until commit_busy is low before it writes COMMIT again. A fix in RTL
-       changes behaviour outside the change and needs a change of its own.
-     - No bench run. Shown in a directed simulation of the review (2,000
-       ``cfg_clk`` cycles without an acknowledge).
+     - ECO 2: a COMMIT that finds a ready waiting shadow replaces it, so every
+       COMMIT write is acknowledged within 15 ``cfg_clk`` edges outside a core
+       reset, with or without input.
+     - Bench runs replace, replace_take, replace_table_send,
+       replace_overflow, replace_core_reset and replace_cfg_reset on the
+       copy of ECO 2 (run 023).
    * - E2
      - minor
      - A commit copied within one slot before the last stored block starts is
@@ -303,6 +311,27 @@ case, or says what stays uncovered.
      - Figures through the SRAMs rest on a typical-only view.
      - They are marked as estimates in the specification.
      - None beyond the 10% derate of sign-off.
+   * - H1
+     - low
+     - After an overflow, a COMMIT that replaces a ready waiting shadow less
+       than 19 cycles before the last stored block starts leaves the shadow
+       unprepared at that start, so the shadow is dropped in the next cycle.
+       The replaced commit, which that start would have taken, is lost with it.
+     - None. The outcome of a commit in that window was already free, and
+       STATUS.commit_dropped shows the loss. The specification and the
+       interface document state that neither commit is applied.
+     - Bench run replace_overflow (run 023).
+   * - H2
+     - low
+     - The window before the last stored block starts in which a commit may be
+       taken or dropped was given as one slot (11 cycles), but a shadow's
+       preparation takes up to 19 cycles when the matrix unit first finishes a
+       candidate, so a commit copied 12 to 18 cycles before that start can also
+       be dropped. Release 2.0 has the same fault in its documents.
+     - The window is given as 19 cycles in the specification and the
+       interface document.
+     - Bench runs overflow (its commits near the last start) and
+       replace_overflow (run 023).
 
 These parts were worked through and held: the throughput of 23.27 triples per
 cycle, at most 11 feeder writes per cycle on distinct banks, the feeder read
diff --git a/doc/interface.rst b/doc/interface.rst
index 6599789..21108ea 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -226,16 +226,18 @@ is in progress from the write or read until the port sees the core's
 acknowledge low again.
 
 When the core copies at once, a COMMIT write is acknowledged at most 4
-``cfg_clk`` edges after the first edge at which the port samples it. The core
-delays its copy for a commit while an earlier shadow is still waiting or the
-standby table bank is in use (Specification, Commit rules). After an overflow,
-once no stored block is left to start, the core copies at once and drops the
-commit, so a COMMIT write is then always acknowledged in the usual time.
-
-Software should read STATUS until commit_busy is low before it writes COMMIT
-again. A second COMMIT write behind a waiting shadow is acknowledged only when
-that shadow is taken, which needs a block start, so while the input is stopped
-without an overflow it waits until the input resumes or a core reset.
+``cfg_clk`` edges after the first edge at which the port samples it. A COMMIT
+write behind a waiting shadow replaces that shadow and is copied at once as
+well (Specification, Commit rules). The core delays its copy only while a block
+start takes the waiting shadow and the standby table bank is still in use by
+the block that took it, which ends without further input. Outside a core reset,
+``cfg_ack`` for a COMMIT write therefore rises at most 15 ``cfg_clk`` edges
+after the first edge at which the port samples the write. The 15 edges cover
+the two synchronizers, the port's own edge, up to 111 ``clk`` cycles from a
+take until the standby bank is free, and one edge for a synchronizer stage that
+settles late. After an overflow, once no stored block is left to start, the
+core copies at once and drops the commit, so a COMMIT write is then always
+acknowledged in the usual time.
 
 Outside a core reset, a snapshot read is acknowledged at most 4 edges after the
 first edge at which the port samples it. Each bound counts from the later of
@@ -326,6 +328,9 @@ A typical sequence writes the table, taps, angles and CTRL, writes COMMIT, and
 then reads STATUS until commit_busy is low. COMMIT_BLOCK then gives the first
 block that runs with the new values, unless commit_dropped is set, in which
 case the commit was not applied and a core reset is needed to apply it.
+Software that needs every commit applied reads STATUS in this way before it
+writes COMMIT again, because a COMMIT write while commit_busy is high can
+replace the waiting commit, which is then never applied.
 
 
 Resets at the ports
@@ -372,17 +377,39 @@ resource, and what happens.
        that ``cfg_ack``.
    * - Reads and writes of one register
      - One request at a time. The order is the master's.
-   * - Second commit while the first shadow still waits, or while the standby
-       table bank is in use
-     - The second COMMIT write is not acknowledged until the core copies it.
-       Each commit gets its own first block, and the second one's is later.
+   * - Second commit while the first shadow still waits, after block 0 has
+       started
+     - The second commit replaces the first and is acknowledged in the usual
+       time. The first is never applied and leaves COMMIT_BLOCK unchanged.
+       The second is taken at a later block start, after its own table has
+       been sent and its matrix computed.
+   * - Second commit while the first shadow still waits, before block 0 has
+       started
+     - The first is taken for block 0 by the hold within two ``clk`` cycles of
+       being ready, which frees the standby bank at once. The second is then
+       copied and, if block 0 has still not started when it is ready, also
+       taken for block 0, so block 0 runs with the second and COMMIT_BLOCK
+       reads 0.
+   * - Commit while a waiting shadow's table is being sent or its matrix
+       computed
+     - The commit waits until both are done, at most 19 ``clk`` cycles after
+       that shadow's copy, and then replaces it. A following COMMIT
+       handshake cannot reach the core that soon, so this wait is never seen
+       at the port outside a core reset.
+   * - Commit while the standby table bank is in use
+     - The commit is not acknowledged until the bank is free, which the sums
+       word of the block that took the last commit brings at most 111
+       ``clk`` cycles after that take, without further input. The commit gets
+       its own first block, later than that of the commit taken before it.
    * - Register reset before the core's copy of a commit
      - The commit is dropped whole, and the core is untouched. The COMMIT write
-       is never acknowledged.
+       is never acknowledged. A shadow that was waiting stays and is taken as
+       before.
    * - Register reset after the core's copy of a commit
      - The commit stays in force and the engine takes it at its block. The
        ``cfg_ack`` of that write may be lost. After the reset, the port starts
-       no handshake until the core's acknowledge is low again.
+       no handshake until the core's acknowledge is low again. If the copy
+       replaced a waiting shadow, the replaced commit stays unapplied.
    * - Core reset before the core's copy of a commit
      - The commit waits and is copied once the core has left reset. It applies
        from block 0, and COMMIT_BLOCK reads 0.
@@ -392,7 +419,15 @@ resource, and what happens.
        applies from block 0. If the port has already dropped it, the core runs
        with the defaults. The order is free, and ANGLES_NOW shows which case
        happened.
-   * - Commit copied in the cycle of a block start
+   * - Core reset during a replacement, before or after the core's copy
+     - The waiting shadow is lost with the rest of the core state, and the
+       replaced commit is never applied. The replacing commit follows the two
+       rows above.
+   * - Commit in the cycle of a block start that takes the waiting shadow
+     - The commit does not replace it. It waits until the standby bank is free,
+       as while the bank is in use, and is then copied and taken at a later
+       block start.
+   * - Commit copied in the cycle of a block start that takes no shadow
      - The commit is taken at a later block start, after its table has been
        sent and its matrix computed.
    * - Commit taken at a block start at which an update is due
@@ -400,6 +435,11 @@ resource, and what happens.
        discarded.
    * - Snapshot in the cycle of a block start or of a commit taken
      - The snapshot shows the values before that block start.
+   * - Snapshot in the cycle of a replacement
+     - Never happens, because the port serves one request at a time and
+       acknowledges the replacing COMMIT write only after the copy. Snapshots
+       before and after it read commit_busy high and the same COMMIT_BLOCK, so
+       a replacement is not visible in STATUS.
    * - Snapshot read during a core reset
      - The read waits until the core has left reset and returns the reset
        values, updated by any block start since.
@@ -411,20 +451,23 @@ resource, and what happens.
        partly written block is dropped, the blocks already stored are finished,
        and STATUS.overflow is set.
    * - Commit after an overflow, with stored blocks still waiting to start
-     - Copied, and taken at a later block start as before if one is left when
-       its table and matrix are ready.
+     - Copied or replacing a waiting shadow as without an overflow, and taken
+       at a later block start as before if one is left when its table and
+       matrix are ready.
    * - Commit whose shadow still waits when the last stored block starts after
        an overflow, or that is copied in the cycle of that start
      - Dropped in the next cycle, in which that start reaches the engine.
        commit_busy falls, COMMIT_BLOCK keeps its value and commit_dropped is
-       set.
-   * - Commit copied within one slot before the last stored block starts
+       set. If the copy replaced a waiting shadow, neither commit is applied.
+   * - Commit copied within 19 cycles before the last stored block starts,
+       also one that replaces a waiting shadow
      - Either taken at that start, so that COMMIT_BLOCK reads the final
        BLOCKS_STARTED and no block uses it, or dropped. The order is free, and
-       STATUS shows which happened.
+       STATUS shows which happened. A replaced shadow is dropped with it and
+       never applied.
    * - COMMIT write copied from the cycle after the last stored block starts
-       after an overflow, also one that waited on the standby bank or behind a
-       waiting shadow until then
+       after an overflow, also one that waited on the standby bank or for a
+       waiting shadow's table and matrix until then
      - Copied and dropped at once, and acknowledged in the usual time. It sets
        commit_dropped and changes nothing else. Every further COMMIT write
        until a core reset is treated the same way.
@@ -443,7 +486,8 @@ resource, and what happens.
        until the core's acknowledge is low again.
    * - Second COMMIT write while a shadow waits and the input has stopped
        without an overflow
-     - Waits until the next block start or a core reset.
+     - Replaces the waiting shadow and is acknowledged in the usual time, as
+       with the input running.
    * - Last FEC word after an overflow
      - Units that belong to the dropped block are sent as zero.
    * - Input word offered while the input is disabled
diff --git a/doc/specification.rst b/doc/specification.rst
index e6e1388..0964079 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -498,8 +498,9 @@ Commit rules
 The register file and the core are joined by one four-phase level handshake.
 
 1. The core copies every committed field into a shadow in one cycle. It does so
-   only when no earlier shadow is still waiting and the standby table bank is
-   free. It then raises the acknowledge. The copy is the commit point.
+   when no earlier shadow is still waiting and the standby table bank is free,
+   or when it replaces a waiting shadow as described below. It then raises the
+   acknowledge. The copy is the commit point.
 2. After the copy, the shadow table is sent into the standby bank of every
    tile.
 3. At the first block start n after the table was sent and the shadow matrix
@@ -519,11 +520,43 @@ The register file and the core are joined by one four-phase level handshake.
    STATUS.commit_busy, leaves COMMIT_BLOCK as it was and sets the sticky flag
    STATUS.commit_dropped, which only a core reset clears.
 
-Whether a commit that is copied within one slot (11 cycles) before the last
+A commit that finds a shadow waiting replaces it once that shadow is ready, that
+is, once its table has been sent and its matrix computed, outside the cycle of
+a block start and once block 0 has started. The copy
+overwrites every shadow field, and the engine then sends the new table into the
+same standby bank and computes the matrix again from the new angles before the
+shadow can be taken (rule 3). The replaced commit is never applied and gets no
+first block of its own. No tile sees a mix of the two, because a shadow is
+replaced only after its whole table has been sent, the engine takes only a
+shadow whose table and matrix both come from its latest copy, and no block
+selects the standby bank before the take. STATUS.commit_busy stays high through
+a replacement.
+
+A commit that finds the waiting shadow still being prepared waits until it is
+ready and then replaces it. The preparation ends at most 19 cycles after the
+copy (the matrix unit may first finish a candidate, nine cycles, before its own
+nine, and the six table words may wait behind one set), which is sooner than a
+following COMMIT handshake can reach the core. A commit that arrives in the
+cycle in which a block start takes the shadow waits for the standby bank
+instead (rule 5). That bank is freed by the sums word of the block that took
+the commit, which needs no further input. With the latencies of the Adaptation
+engine section, the bank is free again 105 + 2r cycles after the take when
+that block runs in row r, so at most 111 cycles after it.
+
+Before block 0 starts, a ready shadow is never replaced, because the hold takes
+it for block 0 within two cycles and frees the other bank at once. A second
+commit then waits for that take and is copied after it. If its table has been
+sent and its matrix is ready before block 0 starts, the hold takes it for block
+0 as well, so block 0 runs with the later commit. If it is ready only after
+block 0 has started, it is taken at the next block start after it is ready.
+
+Whether a commit that is copied within 19 cycles (its preparation) before the last
 stored block starts is taken there or dropped depends on when its six table
 words find free broadcast cycles and when the shared matrix unit is done, so the
 outcome is free. If it is taken, its first block is the final BLOCKS_STARTED,
-and no block runs with it. STATUS shows which case happened.
+and no block runs with it. STATUS shows which case happened. A commit that
+replaces a waiting shadow in that window is treated in the same way, and if it
+is dropped, the commit that it replaced is not applied either.
 
 After a core reset, the top sends the default table into bank 0 and block 0's
 set (bank 0) before the first block can start. A commit whose table has been
