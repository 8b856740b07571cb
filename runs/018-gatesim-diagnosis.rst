018: the top's gate-level failure traced, synthesis made independent of build order
====================================================================================

Run 017 left release 2.0 unsigned: sign-off's gate-level runs of the top's
final netlist failed from one random start state. This run rebuilt both levels
in the work tree from an empty build folder (``make tile-views`` and ``make
top-route``, 6 threads, then ``make signoff SIGNOFF_FLAGS=--record`` on commit
565f4a3), traced the failure to its cause, and recorded the figures of the
layout that a clean clone builds.

Synthesis of the top
--------------------

The tile rebuilt byte for byte: its abstract and timing views equal the kept
ones in handoff/views apart from the writer's comment line. The top was
synthesized against these views in four runs, with 4, 4, 6 and 8 threads: the
four netlists are byte for byte the same (22,769 cells in synthesis's own
count, 22,737 in sign-off's ``synth_cells``, the figure that run 017 gave). So
the top's synthesis depends neither on the thread count nor on the run; the
work tree's netlist of run 016 (22,647 in sign-off's count) had been
synthesized against earlier views of the tile, and its digest did not take the
views in. The digest now does (tools/flow.mk, ``SYNTH_INPUTS``), so a build
folder can no longer keep a top synthesized against other views.

The first form of that change put the views into the digest in the top's make
include only. The stage makes read tools/flow.mk alone, computed another digest
and synthesized again, and each stage started the top's layout anew; the tile
did the same where a lower make inherited ``ADDITIONAL_LEFS``, to which the
platform adds its own LEFs again. Both were seen in this run's log ("synth
inputs changed" at the clock tree stage) and fixed (commits 2ae66ff, 565f4a3):
the stage makes and the level's make now give the same digest, each file once.

The gate-level failure
----------------------

This run's final netlist fails sign-off's gate-level runs exactly as run 017's
did::

    OPEN  gatesim      12 of 24 items passed
      fail final/test=workload: fails from seed2: BENCH FAIL: 1 errors in run workload, after:
           ERROR [workload] cycle 4: FEC word before the first reset ended
      (the same in all 12 runs of the final netlist, seed 2; the synthesized netlist and the
       other three starts passed)

So the failure does not come from the order of synthesis, as run 017's record
supposed. It was traced in the flattened netlist that sign-off simulates, with
the simulator's own build command and a display of the reset synchronizer, the
retimed reset, the core reset, the hold counter and ``fec_valid``'s register in
the first cycles (seed 2)::

    0.1 ns  stage_n 1, reset_out_n 1       (rst_n still high)
    0.3 ns  stage_n 1, reset_out_n 1       (rst_n low since 0.2 ns)
    edge 1  (pre-edge) retimed 0, core_rst 0, fec_valid 0
    edge 2  stage_n 0, reset_out_n 0, retimed 0, core_rst 0, fec_valid 1
    edge 3  retimed 1, core_rst 0, fec_valid 1
    edge 4  core_rst 1, fec_valid 1   -> the bench reports the FEC word
    edge 5  fec_valid 0

The synchronizer's flops have an asynchronous reset, and rst_n falls 0.2 ns
into the run, before the first clock edge at 0.5 ns. In this simulation the
flops take the reset only at the first clock edge, so the core reset comes one
cycle late and ``fec_valid``, which the random start had set, is still high at
the fourth edge. A display on the netlist's ``rst_n`` input showed its change
at time 0 and none at 0.2 ns, although its value was 0 by 0.3 ns.

A case of a few lines repeats it: a top drives ``rst_n`` low after ``#0.2``
and then waits ``@(posedge rst_n)`` in the same process, as the project's
bench does; a module below it holds a flop with an asynchronous reset on that
input and a display on its falling edge. Built with the same options as
sign-off's gate-level runs (Verilator 5.046, ``--timing --x-initial unique``,
random start), the falling edge is not seen and the flop stays set until a
clock edge. Without the wait, the edge is seen. Icarus Verilog and the
project's four-state simulator see it in both forms. The case was run outside
the checkout and is not kept; the bench and sign-off are not the project's to
change.

Whether the late reset shows depends on the random values that the start
gives ``fec_valid``'s register and the pipeline behind it, which is why run
016's netlist and the synthesized netlist pass. The item stays in
signoff/pending as a simulator item (reason starting ``tool:``).

What stands in
--------------

``gate-bench`` (scripts/gate_bench.py, run by ``make signoff``) runs the
bench's 12 runs on both final netlists in the four-state simulator, the kit's
cell models with each flop's output delayed by 0.1 ns as in the scan shift
check, the top starting from a random state (``random:2``). A run passes only
on the simulator's exit 0 and the bench's BENCH PASS; a missing netlist, a run
without the bench's verdict and a netlist whose reset synchronizer ignores
``rst_n`` fail in its tests (tests/flow/test_gate_bench.py). The workload alone
took 26 minutes on the final netlists.

In this run (``make signoff``, eight runs side by side while the release run
019 built and signed off in a clone), 9 of the 12 runs passed from
``random:2``::

    pass  workload 1,914 s, sparse 1,495 s, reset_pulse 1,470 s, cfg_reset 3,340 s,
          commit 3,414 s, commit_race 2,261 s, double_commit 1,384 s,
          reset_defaults 1,558 s, vectors 2,940 s
    fail  line_rate, core_reset, overflow: timed out after 3,600 s
    gate bench: FAIL (9 of 12 runs passed)

The three ran past the hour that each run was given (line_rate had reached
cycle 12,380, core_reset 12,760 and overflow 13,460, all without an error).
Each run now has two hours (tools/checks.mk), and the three were started again
alone with an hour and a half each; their results follow below.

Figures
-------

The layout is that of run 017's clone: the same top netlist, and the routed
netlists, DEF and parasitics of both levels byte for byte those of the release
run 019. Sign-off with ``--record`` (runs/signoff.csv renewed; the top's
figures moved by under 2% against run 016's except the slacks)::

    SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF OPEN belitung_eq (not signed off): 29 passed; open: gatesim; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup at SS / hold at FF (sign-off, func)
     - +35.7 / +6.5 ps
     - +37.8 / +8.2 ps
   * - setup in shift at SS / hold at FF
     - +9,035.7 / +6.5 ps
     - +699.1 / +8.2 ps
   * - placed cells (spares)
     - 21,289 (260)
     - 29,147 (325)
   * - hold buffers and delay cells
     - 442 (data inputs 230, input ports 117, scan 95)
     - 1,039 (ADC inputs 885, data 82, scan 45, SRAM inputs 15, logic 10, tile outputs 2)
   * - leakage at TT, own cells
     - 8.522 uW (-62.9%)
     - 7.708 uW (-69.5%)
   * - power at TT on the workload
     - 9.94 mW
     - 302.6 mW (tiles and SRAM estimates included)
   * - utilisation, SLVT
     - 60.2%, 2.1%
     - 74.0%, 1.1%
   * - static IR drop
     - 0.35%
     - 1.83%
   * - global-route overflow, first / last route of the stage
     - 0 / (one route)
     - 0 / 2 tracks (M3 1, M6 1; over the adjusted capacity, free tracks left)
   * - router violations, DRC
     - 0, pass
     - 0, pass

Own checks on this layout: flat timing PASS (func: setup +30.0 ps at SS, inside
a tile; hold +8.1 ps at FF; shift hold +8.1 ps), flat skew PASS (55.1 ps at SS,
29.7 ps at FF over 41,809 ``clk`` registers), scan shift PASS at both levels,
x check PASS, SLVT 2.1% and 1.1%, routed top check PASS (0 signal shapes over
tiles, 2,382 of 2,382 crossings joined), goals PASS (hold cells 442 and 1,039;
block 197,054 placed cells, 2,405 spares; leakage -62.9% and -69.5%; flat setup
+30.0 ps).

The top's last global route of the stage leaves 2 tracks over the adjusted
capacity, one on M3 and one on M6 (runs/018/top_congestion.png, "2 edges over
capacity"), where run 016's layout left none; the first route has none, and
detailed routing ends with 0 violations. It misses release 1.2's target of no
overflow at the last route, and was not worked on in this run.

Pictures of this layout are in runs/018/ (``make run-pictures RUN=018``).

Runs started again
------------------

line_rate, core_reset and overflow, started again alone on the same netlists
after the first three had stopped (``scripts/gate_bench.py`` with the
options of ``gate-bench``, ``--run`` for each, ``--timeout 5400``):

::

    pass     core_reset  BENCH PASS after about 55 minutes (02:18 to 03:13)
    running  line_rate   no error up to cycle 17,420 after 69 minutes
    running  overflow    no error up to cycle 14,570 after 69 minutes

The record was closed with two of the three still running, so the stand-in
has passed 10 of the bench's 12 runs on this layout from ``random:2``, and
line_rate and overflow are not decided: they count as not passed.

Both were run again alone later (run 020's record): line_rate
passed in 6,510 s, and overflow stopped at its two-hour limit with no error up
to cycle 14,570 of 64,890. On this layout the stand-in passed 11 of the 12
runs, and overflow is undecided.
