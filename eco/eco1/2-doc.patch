diff --git a/doc/design_review.rst b/doc/design_review.rst
index dca28f9..515dc68 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -8,7 +8,10 @@ recomputed. Every case below failed against the plan as it stood, and the plan
 was changed for each. Cases R1 to R11 come from the first pass and S1 to S3
 from a second pass over the changed plan. F1 comes from a pass over the
 floorplan once the top had been routed, when its global route could not be
-brought to zero overflow. The last column names the runs that now cover each
+brought to zero overflow. E1 to E5 come from the review of ECO 1, which
+drops commits once an overflow has left no stored block to start, and from
+its first tests. E1 is a fault that the change does not remove, and the others
+changed its documents. The last column names the runs that now cover each
 case, or says what stays uncovered.
 
 .. list-table::
@@ -169,6 +172,59 @@ case, or says what stays uncovered.
        every routing layer. The die stays 228.312 x 368.280 um.
      - Run 011 (the demand and twenty variants), run 012 (global route 0 and 0,
        floorplan checks, static drop and every sign-off check).
+   * - E1
+     - moderate
+     - The input stops without an overflow while a shadow waits. A second
+       COMMIT write is acknowledged only when that shadow is taken, which needs
+       a block start, so the register port still waits without bound until the
+       input resumes or a core reset. This is release 1.1 behaviour that the
+       change does not cover.
+     - None in ECO 1. The interface document tells software to read STATUS
+       until commit_busy is low before it writes COMMIT again. A fix in RTL
+       changes behaviour outside the change and needs a change of its own.
+     - No bench run. Shown in a directed simulation of the review (2,000
+       ``cfg_clk`` cycles without an acknowledge).
+   * - E2
+     - minor
+     - A commit copied within one slot before the last stored block starts is
+       taken at that start or dropped, depending on when its six table words
+       find free broadcast cycles and when the matrix unit is done. The first
+       text of the change gave one outcome.
+     - The documents give the outcome as free, and STATUS shows which one
+       happened.
+     - Bench run ``overflow`` (ten overflows with a commit 10 to 1 cycles
+       before the last start, each outcome one of the two) and the model's
+       tests of the commit rules.
+   * - E3
+     - minor
+     - A core reset while the handshake of a dropped commit is still open. The
+       core copies the request again after the reset and it applies from
+       block 0, which the first text did not say.
+     - The documents count a dropped commit as copied (Resets, Where requests
+       meet).
+     - Bench run ``core_reset`` (a drop, a core reset in mid-traffic, and a
+       COMMIT in the first cycle after it, copied at edge 36 and applied from
+       block 0). The reset inside an open handshake was simulated in the
+       review only.
+   * - E4
+     - minor
+     - After a drop the engine keeps its flags for the shadow's table and
+       matrix. If the drained state could end before a core reset, a later
+       commit would be taken with a stale matrix and an unsent table.
+     - None needed, since the overflow flag is sticky and no block is written
+       after an overflow. Two assertions in the scheduler hold both facts.
+     - The assertions, in every bench run in both simulators.
+   * - E5
+     - minor
+     - The first text of the change put the drop state in the cycle in which
+       the last stored block starts. The engine sees a start one cycle later,
+       so a commit that waits for the standby bank is copied one cycle later
+       than that text said, and its ``cfg_ack`` can come one ``cfg_clk`` cycle
+       later.
+     - The documents give the cycle in which the start reaches the engine, and
+       the model follows them.
+     - Bench run ``overflow``, which found it (the acknowledge edge of that
+       commit, exact to one ``clk`` cycle), and the model's tests.
 
 These parts were worked through and held: the throughput of 23.27 triples per
 cycle, at most 11 feeder writes per cycle on distinct banks, the feeder read
diff --git a/doc/interface.rst b/doc/interface.rst
index 1cc722e..f98072b 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -240,7 +240,14 @@ When the core copies at once, a COMMIT write is acknowledged about five
 ``cfg_clk`` cycles after the port registers it, and the return to idle takes
 about three more (both planned). The core delays its copy for a commit while an earlier
 shadow is still waiting or the standby table bank is in use (Specification,
-Commit rules). A snapshot copies STATUS, COMMIT_BLOCK, BLOCKS_STARTED and
+Commit rules). After an overflow, once no stored block is left to start, the
+core copies at once and drops the commit, so a COMMIT write is then always
+acknowledged in the usual time.
+
+Software should read STATUS until commit_busy is low before it writes COMMIT
+again. A second COMMIT write behind a waiting shadow is acknowledged only when
+that shadow is taken, which needs a block start, so while the input is stopped
+without an overflow it waits until the input resumes or a core reset. A snapshot copies STATUS, COMMIT_BLOCK, BLOCKS_STARTED and
 ANGLES_NOW in one ``clk`` cycle, so the four always agree with each other. One
 snapshot serves only the read that asked for it.
 
@@ -273,12 +280,13 @@ Register map
    * - 0x003
      - COMMIT
      - write
-     - any data starts a commit, acknowledged when the core has copied it
+     - any data starts a commit, acknowledged when the core has copied it, or
+       at once after an overflow that left no stored block to start
      -
    * - 0x008
      - STATUS
      - read, snapshot
-     - [0] overflow, [1] commit busy
+     - [0] overflow, [1] commit busy, [2] commit dropped (sticky until a core reset)
      - 0
    * - 0x009
      - COMMIT_BLOCK
@@ -314,25 +322,29 @@ read-write registers, and after a core reset for the snapshot registers.
 The read-write registers are staging fields. The core uses them only from the
 commit that copies them, never while they are written. STATUS.commit_busy is
 high from the core's copy until the engine takes the commit at a block start,
-and COMMIT_BLOCK changes in the same cycle as commit_busy falls. BLOCKS_STARTED
-counts modulo 2\ :sup:`32`.
+and COMMIT_BLOCK changes in the same cycle as commit_busy falls. A commit that
+the core drops after an overflow clears commit_busy and leaves COMMIT_BLOCK as
+it was. STATUS.commit_dropped is set in the cycle of the drop, is sticky, and
+is cleared only by a core reset. BLOCKS_STARTED counts modulo 2\ :sup:`32`.
 
 A typical sequence writes the table, taps, angles and CTRL, writes COMMIT, and
 then reads STATUS until commit_busy is low. COMMIT_BLOCK then gives the first
-block that runs with the new values.
+block that runs with the new values, unless commit_dropped is set, in which
+case the commit was not applied and a core reset is needed to apply it.
 
 
 Resets at the ports
 ===================
 
 A core reset alone disables the input, drops ``fec_valid``, and clears the
-blocks in flight, the overflow flag and the adaptation state. The core runs with
+blocks in flight, the overflow and commit-dropped flags and the adaptation state. The core runs with
 the defaults until the next commit. The register port keeps working during a
 core reset, except that commits and snapshot reads wait until the core has left
 reset.
 
 A register reset alone returns the registers to their reset values, holds
-``cfg_ack`` low while it lasts, and leaves the data path untouched. Input,
+``cfg_ack`` low while it lasts, and leaves the data path untouched. STATUS.overflow
+and STATUS.commit_dropped belong to the core and keep their values. Input,
 output and adaptation go on without a gap.
 
 The cycles in which ``adc_valid`` is first taken and a register access is first
@@ -394,10 +406,40 @@ resource, and what happens.
      - That word and every later one are dropped until a core reset. The
        partly written block is dropped, the blocks already stored are finished,
        and STATUS.overflow is set.
-   * - Commit after an overflow
-     - The commit is copied and taken at the next block start, if a stored
-       block is still waiting to start. If none is left, commit_busy stays high
-       and a further COMMIT write waits until a core reset.
+   * - Commit after an overflow, with stored blocks still waiting to start
+     - Copied, and taken at a later block start as before if one is left when
+       its table and matrix are ready.
+   * - Commit whose shadow still waits when the last stored block starts after
+       an overflow, or that is copied in the cycle of that start
+     - Dropped in the next cycle, in which that start reaches the engine.
+       commit_busy falls, COMMIT_BLOCK keeps its value and commit_dropped is
+       set.
+   * - Commit copied within one slot before the last stored block starts
+     - Either taken at that start, so that COMMIT_BLOCK reads the final
+       BLOCKS_STARTED and no block uses it, or dropped. The order is free, and
+       STATUS shows which happened.
+   * - COMMIT write copied from the cycle after the last stored block starts
+       after an overflow, also one that waited on the standby bank or behind a
+       waiting shadow until then
+     - Copied and dropped at once, and acknowledged in the usual time. It sets
+       commit_dropped and changes nothing else. Every further COMMIT write
+       until a core reset is treated the same way.
+   * - Snapshot copied in the cycle of a drop
+     - The snapshot shows the values before the drop (commit_busy high if a
+       shadow waits, commit_dropped low, BLOCKS_STARTED before the last
+       start). The drop and the last BLOCKS_STARTED step always appear in the
+       same snapshot.
+   * - Core reset before or after a drop
+     - commit_dropped and overflow are cleared. A COMMIT whose handshake is
+       still in progress is copied again after the reset and applies from
+       block 0.
+   * - Register reset during a dropped commit
+     - The drop stands and commit_dropped stays set. The ``cfg_ack`` of that
+       write may be lost, and after the reset the port starts no handshake
+       until the core's acknowledge is low again.
+   * - Second COMMIT write while a shadow waits and the input has stopped
+       without an overflow
+     - Waits until the next block start or a core reset.
    * - Last FEC word after an overflow
      - Units that belong to the dropped block are sent as zero.
    * - Input word offered while the input is disabled
diff --git a/doc/specification.rst b/doc/specification.rst
index 41b9f08..2bd885e 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -294,6 +294,16 @@ input from that cycle. The partly written block is dropped. The blocks already
 stored are finished and sent. The sticky flag STATUS.overflow is set and stays
 set until a core reset, and ``adc_valid`` is ignored until then.
 
+Since no block is written after an overflow, the blocks that were stored when it
+happened are the last ones to start before the next core reset. A commit can
+still be taken at one of those block starts. Once the last of them has started,
+no block start is left to take a commit, so the core drops commits from then on
+(Commit rules, rule 6). The register port therefore keeps answering, and
+software reads STATUS.commit_dropped to learn that its commit was not applied.
+The flag is set only after an overflow, so STATUS[2] = 1 implies STATUS[0] = 1,
+and a drop comes at the last block start, never at the overflow itself, because
+the buffer is full when the overflow is found.
+
 At 24 triples in every cycle from the first accepted cycle, the first overrun
 comes in input cycle 4,610, counted from the first accepted cycle as cycle 0.
 The input word of that cycle would complete words of block 432, and the first of
@@ -479,6 +489,20 @@ The register file and the core are joined by one four-phase level handshake.
 5. A bank is refilled only when no block that selected it is unfinished. The
    top tracks the last block that used the standby bank and waits for its sums
    word.
+6. After an overflow, the start of the last stored block is the last block
+   start before a core reset. It reaches the engine one cycle after the block
+   starts, as every start does, and a shadow that the engine does not take then
+   is dropped in that cycle. From that cycle on the core copies every commit at
+   once, without waiting for the standby bank, and drops it in the cycle of the
+   copy, leaving the shadow and the tables as they are. A drop clears
+   STATUS.commit_busy, leaves COMMIT_BLOCK as it was and sets the sticky flag
+   STATUS.commit_dropped, which only a core reset clears.
+
+Whether a commit that is copied within one slot (11 cycles) before the last
+stored block starts is taken there or dropped depends on when its six table
+words find free broadcast cycles and when the shared matrix unit is done, so the
+outcome is free. If it is taken, its first block is the final BLOCKS_STARTED,
+and no block runs with it. STATUS shows which case happened.
 
 After a core reset, the top sends the default table into bank 0 and block 0's
 set (bank 0) before the first block can start. A commit that arrives before
@@ -544,17 +568,20 @@ every lane to empty, so no unit or sums word from before the reset reaches the
 collector after it. The top drives the broadcast reset bit for the whole time.
 
 A core reset alone clears the pipeline, the pointers and flags of both buffers,
-the slot counter, the overflow flag and the adaptation state, and drops any
-shadow. Because the synchronizer output is registered once more, ``fec_valid``
+the slot counter, the overflow and commit-dropped flags and the adaptation
+state, and drops any shadow. Because the synchronizer output is registered once more, ``fec_valid``
 is low and ``adc_valid`` is ignored from the third ``clk`` edge after ``rst_n``
 falls, and one FEC word can still leave in the two cycles before that. The core then takes the defaults until the
 next commit. The register fields keep their values, but the core does not use
 them until they are committed. A commit that is not yet copied waits and is
-copied after the reset. The Interface document gives every case.
+copied after the reset. A dropped commit counts as copied, so if the register port
+still holds its request when the core leaves reset, it is copied again and
+applies from block 0. The Interface document gives every case.
 
 A register reset alone returns every register to its default and leaves the
-running core untouched. The shadow, the engine and the tables in the tiles
-keep their values, and traffic continues without a gap.
+running core untouched. The shadow, the engine, the tables in the tiles and the
+overflow and commit-dropped flags keep their values, and traffic continues
+without a gap.
 
 First accepted cycles
 ---------------------
