=========================
belitung-eq design review
=========================

Before any design work the plan was read against the requirements alone.
Concrete cases were worked through it step by step and its budgets were
recomputed. Every case below failed against the plan as it stood, and the plan
was changed for each. Cases R1 to R11 come from the first pass and S1 to S3
from a second pass over the changed plan. F1 comes from a pass over the
floorplan once the top had been routed, when its global route could not be
brought to zero overflow. E1 to E5 come from the review of ECO 1, which
drops commits once an overflow has left no stored block to start, and from
its first tests. E1 is a fault that the change does not remove, and the others
changed its documents. G1 to G10 come from the review of the layout plan of
release 2.0 (spare cells, the causes of hold padding and leakage recovery). The last column names the runs that now cover each
case, or says what stays uncovered.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Tile 0 runs blocks 0 and 8 back to back. When word 0 of block 8
       enters, words 84 to 87 of block 0 are still in the equalizer stages, so
       switching all coefficients at block start computes units 30 and 31 of
       block 0 with block 8's taps.
     - The next set is copied into a snapshot at the first word. The
       first-word flag travels with the data, and each stage loads its
       coefficients and restarts its sums when the flag reaches it.
     - Bench runs ``workload`` and ``vectors`` (full rate, adaptation on,
       every FEC word compared with the model).
   * - R2
     - serious
     - Nothing loads the delay line or the decision history at a block's first
       word. Stale histories give different decisions, four-state simulation
       keeps the history unknown, and after an idle slot the result depends on
       the valid pattern.
     - At the first word the delay line is zero, the history is 0 and the sums
       restart.
     - Bench run ``line_rate`` with idle slots, and every run in the
       four-state simulator. Sign-off's gate simulation of the routed
       netlists of both levels passes (runs 006, 008, 009, 012 and 013).
   * - R3
     - serious
     - With 23 of 24 input words valid, slot 90 is idle. An update released a
       fixed number of cycles after block m lands one block early for 11 of
       every 85 blocks.
     - Updates are released by counting started blocks, at block m+D-1, with
       D derived for row 3 and no idle slot.
     - Bench runs ``line_rate`` and ``sparse``, adaptation on, against the
       model.
   * - R4
     - serious
     - A set loaded for the tile that should run block 89 is used on block 88
       after an idle slot. A commit aimed at block N starts at N-1, and a
       32-bit chain loads the table so slowly that tiles latch a mixed table.
     - Block n+1's set goes out two cycles after block n starts, on 64-bit
       chains in three words, and the tile that starts the block snapshots it.
       The table goes ahead into a staging copy.
     - Bench run ``commit`` (three commits with frequent idle slots,
       followed through COMMIT_BLOCK).
   * - R5
     - serious
     - A register reset or a second table write two cycles after a commit
       leaves blocks N to N+7 with a mix of tables, and a toggle handshake sees
       a phantom commit after either reset.
     - One four-phase level handshake. The core copies every field in one
       cycle, the acknowledge waits for the copy, writes wait, and a register
       reset before the copy drops the commit.
     - Bench runs ``commit_race``, ``cfg_reset`` and ``core_reset``.
   * - R6
     - serious
     - 85 + 10 + 4 x 55 + 3 x 10 = 345 um fills the die height, so the column
       scan chains cannot turn round and row 3's decision inputs float.
     - A north channel above each column holds the turnarounds and ties. It
       was just under 10 um at first and is 4.59 um since the floorplan of
       case F1.
     - The top's floorplan check (north channel, ties, zero-offset nets), the
       routed top's crossing check (every crossing one straight wire, runs
       009 and 012), and the scan shift simulation through all ten top chains,
       which turn round in the north channel (runs 006, 008, 009 and 012).
   * - R7
     - minor
     - With scan flops at SS, about 820 ps of a 1 ns cycle is left for logic,
       so a product stage filled to 850 ps misses.
     - Stage budget of 800 ps with LVT scan flops.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty
       (the run records of both levels).
   * - R8
     - minor
     - At full input rate the first overrun comes after about 5,000 to 5,400
       cycles, not 4,500, so a test written to the first figure fails.
     - The model computes the cycle and the specification gives it once.
     - Bench run ``overflow``: the flag is clear after input cycle 4,609 and
       set at 4,610, with 432 blocks sent. The review's own estimate of 5,000
       to 5,400 was also high.
   * - R9
     - minor
     - The last FEC word of block n can hold units of block n+1. If an overflow
       drops block n+1, 8 or 16 triples of block n never leave.
     - Those units are sent as zero.
     - Model test of the zero units only. No full-rate input pattern reaches
       the case in the RTL, because every overrun found stores a multiple of
       three blocks, so the bench run ``overflow`` cannot show it. The RTL
       behaviour in this case is uncovered by any test.
   * - R10
     - minor
     - A one-cycle core reset lets units and sums from before it reach the
       collector after it.
     - The internal core reset is held until the reset bit has reached row 3
       and the lanes are empty.
     - Bench run ``reset_pulse``, with input from the first accepted cycle.
   * - R11
     - minor
     - No ASAP7 scan flop has an asynchronous reset, so scan insertion has no
       cell for such flops.
     - Synchronous resets everywhere apart from the synchronizer stages.
     - The floorplan check of each level counts scan flops and finds no
       plain flop beyond the synchronizer stages.
   * - S1
     - serious
     - A table committed for block N reaches only the tile of block N if each
       tile obeys the switch flag of its own snapshot. If tiles keep the flag
       until their next block, a second commit about 50 cycles later overwrites
       the staging copy while tiles still wait, so blocks after N run table 2
       or a mixture with commit 1's taps.
     - Two table banks in every tile and a bank select in every set. A bank is
       refilled only when no unfinished block selects it, and the commit's copy
       waits for that.
     - Bench run ``double_commit`` (two commits in quick succession with
       different tables, every block compared with the model).
   * - S2
     - serious
     - The register reset falls just before the edge at which a commit request
       rises. Some field flops clear through their reset inputs before the
       edge and others after it, so the core copies a mix of committed and
       default fields. Simulation has no reset skew and static timing does not
       see the assertion.
     - Each synchronized reset is registered once more in plain flops, so
       every synchronous flop sees assertion on a clock edge. The commit
       request clears one register cycle before the fields.
     - Bench run ``commit_race`` (register reset during and just after a
       commit). Simulation has no reset skew, so the retiming itself rests on
       the structure and on the crossing check of sign-off, which passes on
       the routed top (run 006).
   * - S3
     - serious
     - After a core reset the tiles keep their old next set and table, and
       block 0 has no block before it to trigger a set, so it runs with
       coefficients from before the reset. A commit made before traffic cannot
       reach block 0 either.
     - After each core reset the top sends the default table and block 0's
       set before input is enabled. A commit that is ready before block 0
       starts rebuilds and resends set 0.
     - Bench runs ``reset_defaults`` and ``core_reset`` (a commit during the
       reset applies from block 0).
   * - F1
     - moderate
     - The strip stacks its two SRAM rows 2.16 um apart, and over an SRAM only
       M6 runs east-west. The nets that cross the inner feeder pairs, routed
       with no capacity limit, ask 504 and 617 tracks of M6 where the rows
       give about 390, so the top's global route ends with overflow whatever
       the settings.
     - The channels between tile rows, which hold only ties, clock and scan
       enable buffers and straight crossings, shrink from 8.91 to 4.59 um, and
       the 21.6 um freed becomes a 24.72 um band between the SRAM rows with
       every routing layer. The die stays 228.312 x 368.280 um.
     - Run 011 (the demand and twenty variants), run 012 (global route 0 and 0,
       floorplan checks, static drop and every sign-off check).
   * - E1
     - moderate
     - The input stops without an overflow while a shadow waits. A second
       COMMIT write is acknowledged only when that shadow is taken, which needs
       a block start, so the register port still waits without bound until the
       input resumes or a core reset. This is release 1.1 behaviour that the
       change does not cover.
     - None in ECO 1. The interface document tells software to read STATUS
       until commit_busy is low before it writes COMMIT again. A fix in RTL
       changes behaviour outside the change and needs a change of its own.
     - No bench run. Shown in a directed simulation of the review (2,000
       ``cfg_clk`` cycles without an acknowledge).
   * - E2
     - minor
     - A commit copied within one slot before the last stored block starts is
       taken at that start or dropped, depending on when its six table words
       find free broadcast cycles and when the matrix unit is done. The first
       text of the change gave one outcome.
     - The documents give the outcome as free, and STATUS shows which one
       happened.
     - Bench run ``overflow`` (ten overflows with a commit 10 to 1 cycles
       before the last start, each outcome one of the two) and the model's
       tests of the commit rules.
   * - E3
     - minor
     - A core reset while the handshake of a dropped commit is still open. The
       core copies the request again after the reset and it applies from
       block 0, which the first text did not say.
     - The documents count a dropped commit as copied (Resets, Where requests
       meet).
     - Bench run ``core_reset`` (a drop, a core reset in mid-traffic, and a
       COMMIT in the first cycle after it, copied at edge 36 and applied from
       block 0). The reset inside an open handshake was simulated in the
       review only.
   * - E4
     - minor
     - After a drop the engine keeps its flags for the shadow's table and
       matrix. If the drained state could end before a core reset, a later
       commit would be taken with a stale matrix and an unsent table.
     - None needed, since the overflow flag is sticky and no block is written
       after an overflow. Two assertions in the scheduler hold both facts.
     - The assertions, in every bench run in both simulators.
   * - E5
     - minor
     - The first text of the change put the drop state in the cycle in which
       the last stored block starts. The engine sees a start one cycle later,
       so a commit that waits for the standby bank is copied one cycle later
       than that text said, and its ``cfg_ack`` can come one ``cfg_clk`` cycle
       later.
     - The documents give the cycle in which the start reaches the engine, and
       the model follows them.
     - Bench run ``overflow``, which found it (the acknowledge edge of that
       commit, exact to one ``clk`` cycle), and the model's tests.

   * - G1
     - serious
     - The ADC capture registers clocked one buffer early, about 35 ps at SS,
       could leave the sign-off bound of 30 ps between port registers and the
       mean arrival at SS.
     - It happened: fed one buffer above, 118 of 579 port registers stood up
       to 57 ps before the mean at SS (bound 50 ps). The capture registers now
       take copies of their own leaf buffers fed from the same net.
     - Sign-off of the top, port skew at SS, TT and FF (run 016 and the
       release run).
   * - G2
     - minor
     - Early capture registers launch early into the feeder, so hold padding
       could move to their loads.
     - Hold of every path is timed and repaired at both corners after the
       move. The paths from the capture registers need no padding class of
       their own.
     - Hold classes of run 016 (no class behind the capture registers), flat
       hold at FF.
   * - G3
     - minor
     - Early SRAM and ADC sinks add to the skew between the top's registers and
       the tiles' and could break the block's 100 ps.
     - The flat skew check counts every register of both levels at SS and FF.
     - Own skew check (run 016 and the release run).
   * - G4
     - minor
     - The skew bound of 15 ps takes away the useful skew that setup had, and
       flat setup was only +27.5 ps.
     - The worst flat path lies inside a tile, whose tree is unchanged, and the
       threshold swaps keep 30 ps in each level's flow.
     - Flat timing at SS (run 016 and the release run), goal of +20 ps in
       scripts/goals.py.
   * - G5
     - minor
     - Threshold swaps judged at each level could take flat setup below
       +20 ps, since flat reads a few ps worse.
     - The swaps keep 30 ps in each level's flow, and the flat check must still
       give +20 ps, a goal of make signoff.
     - scripts/goals.py on the flat check (run 016 and the release run).
   * - G6
     - minor
     - A ``cfg_clk`` spare flop in a ``clk`` chain shifts across the two trees.
     - The top stitches every scan flop into the chain of its own clock
       (chain 8 ``clk``, chain 9 ``cfg_clk``), spares included. ECO 1's two
       flops were on ``clk``, and the control area holds three ``clk`` and
       seven ``cfg_clk`` spare flops.
     - Scan shift simulation of every chain, crossings check of sign-off.
   * - G7
     - minor
     - One tie cell drives the 29 tied inputs of a cluster, and the tie net is
       dont_touch, so a fanout limit could fail.
     - None needed: neither the libraries nor the SDC set a fanout limit that a
       tie breaks, and a tie output is static.
     - Sign-off's electrical check (run 016).
   * - G8
     - minor
     - The tile's budgets were first taken from tile pairs only, and from the
       trees of release 1.2.
     - The budgets were derived again on the new trees, and the flat check
       judges the strip crossings of row 0 as classes of their own.
     - Flat timing classes strip_to_tile.row0 and tile_to_strip.row0 at SS and
       FF (run 016 and the release run).
   * - G9
     - minor
     - Counts in the plan were off: a cluster is 13 cells with its tie, the
       ADC bus has 433 capture registers, and the chains grow by the spare
       flops.
     - The specification gives 12 cells and a tie, 433 registers and the new
       chain lengths.
     - Cell census and the floorplan and scan check of CI.
   * - G10
     - minor
     - Figures through the SRAMs rest on a typical-only view.
     - They are marked as estimates in the specification.
     - None beyond the 10% derate of sign-off.

These parts were worked through and held: the throughput of 23.27 triples per
cycle, at most 11 feeder writes per cycle on distinct banks, the feeder read
proof, the decision-bank enumeration with its 2r round trip, three banks for
each FEC word, block order, the tile area at 56%, the tile and south-edge pin
counts, the SRAM sizes, pin edges and obstructions, the SRAM read path, the
one-cycle decision loop, hold at the tile crossings at the fast corner, and the
tile IR drop.
