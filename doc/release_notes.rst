=====================
belitung-eq releases
=====================

Release 2.1 (not yet released)
==============================

Release 2.1 is release 2.0 with ECO 2, made in metal alone on release 2.0's
spare cells (eco/eco2). A COMMIT that finds a waiting shadow whose table has
been sent and whose matrix has been computed replaces it, outside the cycle of
a block start and once block 0 has started; the replaced commit is never
applied. Every COMMIT write is then acknowledged within 15 ``cfg_clk`` edges
outside a core reset, whatever the input does (design review, E1). Seven
spares are used and 20 nets rerouted, on M1 to M4 and V1 to V3 only; every
cell of release 2.0 keeps its master and place (run 023). The release run from
a clean clone and the hand-off package have not been made.

Release 2.0
===========

Release 2.0 is the next full-layer revision of both levels, at commit a9be09a.
Its release run from a clean clone (run 022) gives SIGNOFF PASS at both levels
with the release bars, and every own check passes. It changes no function
against release 1.2: the five patches of ECO 1 are in the sources as they
stood (commit 5326c78), and the testbench is release 1.2's. Die, pin shapes and
pin order are those of release 1.2, and the abstracts' SIZE and PIN sections
and the pin table are equal to release 1.2's (``make footprint``), so chip
integration keeps its views of the footprint.

::

    SIGNOFF PASS eq_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS belitung_eq: 31 passed; not applicable: frozen, antenna, faults

What changed in the layout (specification, Layout; runs 016 and 020):

* Spare cells for fixes in metal alone, in clusters of 12 LVT cells and a tie:
  20 clusters in the tile, 25 at the top, denser in the control unit, the
  register file and the scheduler. Spare flops stand in the scan chains of
  their clocks, so the chains are longer (handoff/scan). The package has a map
  of every spare.
* Hold padding fixed at its causes: scan chains reordered by clock leaf after
  the tree, the top's tree bound at 15 ps of skew (was 50), the SRAMs clocked
  a buffer early, the ADC capture registers on leaves of their own, the tile's
  hold budgets derived from the top's trees, and hold repaired only where the
  margin is missed. Hold cells fell from 2,867 to 442 in the tile and from
  3,328 to 1,039 at the top.
* Leakage recovered by threshold swaps on paths with setup slack, at 30 ps of
  kept slack in each level's flow.
* The tile's minimum port budgets are now 25 ps (inputs) and -17 ps (outputs),
  derived from the top's trees. The top's port budgets are unchanged.
* Soft placement blockages beside each SRAM's pin edge keep logic off the pin
  escapes, so that the top's last global route has no overflow (run 020).
* The ECO on the routed top repairs the column chains' scan inputs and keeps
  the setup of their scan outputs with the allowance that flat timing needs,
  as at the ADC inputs (run 022).

The build also became independent of the order in which a build folder is
filled: the top's synthesis is redone whenever the tile's views that it maps
against change (run 018). The figures below are those of the release run 022.
An earlier commit, ea84971, was signed off the same way in run 021, with flat
hold at FF of +4.4 ps on three scan-input paths, under the 5 ps margin; run 022
mended that in the ECO.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 2.0 (run 022)
   * - Hold buffers and delay cells
     - at most 1,430 (tile), 1,668 (top)
     - 442, 1,041
   * - Placed cells of the block, spares not counted
     - at most 207,480
     - 197,562 (2,405 spares besides)
   * - Leakage at TT of each level's own cells
     - 20% below release 1.1's
     - tile 8.522 uW (-62.9%), top 7.489 uW (-70.4%)
   * - Setup at SS, hold at FF, both modes
     - setup at least +20 ps, hold at least +5 ps
     - tile +35.7 / +6.5 ps, top +32.8 / +8.5 ps
   * - Flat timing across the hierarchy, SS and FF, both modes
     - met in every class, setup at least +20 ps, hold at least +5 ps
     - every class meets; setup +30.0 ps, hold +8.4 ps at the worst
   * - Clock skew over the block
     - at most 100 ps
     - 53.4 ps at SS
   * - SLVT share
     - at most 32% per partition
     - tile 2.1%, top 1.1%
   * - Static IR drop
     - tile 1.0%, top 2.0%
     - tile 0.35%, top 1.84% (VDD)
   * - Die
     - at most 84,100 um\ :sup:`2`
     - 228.312 x 368.280 um, 84,083 um\ :sup:`2`
   * - Global route of the top
     - no overflow
     - none at the last route of the stage (the first route ends one track
       over); detailed routing clean
   * - Power at TT on the workload
     - SRAMs at 3 mW each
     - 302.9 mW (estimate, as in release 1.0)

Runs 017 and 019 were release runs of earlier commits of 2.0 (023c07b and
565f4a3) that were not signed off: sign-off's gate-level runs of the top's
final netlist failed from one random start state, which run 018 traced to the
simulator that sign-off uses. The layout of release 2.0 passes them.


Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1, commit 74b218a on main. After an
overflow, once no stored block is left to start, the core drops a commit
instead of holding it, so a COMMIT write is always acknowledged in the usual
time and the register port never waits on the data path without bound. The
sticky flag STATUS[2] commit_dropped reports the drop until the next core
reset. Everything else is unchanged: the other registers, the data path, the
ports and their timing, and the behaviour before any overflow. eco/README.rst
gives the change, and the copy's specification and interface document give
every case.

ECO 1 was made as an ECO. Release 1.1's RTL and scripts are unchanged, and
make rebuilds its layouts byte for byte. The change stands as patches in
eco/eco1, which make applies to a copy of the checkout, and
flow/eco1/belitung_eq.tcl adds 13 cells to release 1.1's routed top without
moving any cell of it. The tile is untouched. The ECO's own sign-off
configuration (signoff/belitung_eq_eco1.toml) holds the same locked limits and
constraints, a [frozen] table against release 1.1 and the ECO's own goals.

The release run (run 015) built it from a clean clone with an empty build
folder: ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels of release
1.1 from the RTL to GDS, ran ECO 1 on the routed top, signed off the tile,
release 1.1's top and the ECO with the release bars, and ran the own checks on
both tops, every one of which passed. ``make handoff-eco RUN=015`` assembled the
package of release 1.2::

    SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS belitung_eq: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS belitung_eq_eco1: 32 passed; not applicable: antenna, faults

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.2 (runs 014 and 015)
   * - ECO: cells moved, added, nets rerouted
     - 0; at most 23, the synthesized difference; at most 92
     - 0; 13; 45
   * - Setup at SS, hold at FF, both modes
     - met at 1.0 GHz
     - tile +34.8 / +7.6 ps, top +92.3 / +7.4 ps
   * - Flat timing across the hierarchy, SS and FF, both modes
     - met in every class
     - setup +27.5 ps, hold +7.6 ps at FF and +20.8 ps at SS
   * - Clock skew over the block
     - at most 100 ps
     - 33.8 ps at SS, 23.2 ps at FF
   * - SLVT share
     - at most 32% per partition
     - tile 3.4%, top 2.5%
   * - Static IR drop
     - tile 1.0%, top 2.0%
     - tile 0.29%, top 1.84% (VDD)
   * - Die
     - at most 84,100 um\ :sup:`2`
     - 228.312 x 368.280 um, 84,083 um\ :sup:`2`
   * - Coverage, mutants of the changed design
     - 90% of lines and branches; sign-off's bars
     - 100%; 26 of 30 and 20 of 20
   * - Power at TT on the workload
     - SRAMs at 3 mW each
     - 307.2 mW (estimate, as in release 1.0)

The package's top is the ECO's: its GDS, netlists, SPEF, timing models,
scan description and sign-off results are new, and its abstract equals
release 1.1's. handoff/eco1/ keeps the readable part with the manifest, which
run 015's record compares with release 1.1's. The open items are release
1.1's, and one more from the ECO's review (design review, case E1): while the
input is stopped without an overflow, a second COMMIT write behind a waiting
shadow still waits for the next block start.

Release 1.1
===========

Release 1.1 is commit 4cfce76 on main. It has the RTL, constraints and tile
layout of release 1.0 and a new top layout (run 012): the channels between
tile rows are 4.59 um in place of 8.91, and the height saved makes a 24.72 um
routing band between the two SRAM rows, since over an SRAM only M6 runs
east-west and the nets that cross the inner pairs asked up to 1.6 times its
capacity there (run 011). Hold repair may also use the kit's delay cells, and
the global-route stage ends with a full route of the repaired netlist. The die
is unchanged, and the top's global route now ends with no overflow.

The release run (run 013) built it from a clean clone with an empty build
folder: ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels from the
RTL to GDS, signed off each with its release bars, and ran the project's own
checks, and ``make handoff RUN=013`` assembled the hand-off package. Both
levels gave SIGNOFF PASS with nothing open, the lock check included, and every
own check passed::

    SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS belitung_eq: 31 passed; not applicable: frozen, antenna, faults

The rebuilt layouts are byte for byte those of run 012. ``handoff/manifest.csv``
is the release run's manifest, at commit 4cfce76 with a clean tree, and run
013's record explains each difference from run 012's package.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Run 012
   * - Throughput at the FEC output
     - at least 23,000 triples per 1,000 cycles
     - 23,272
   * - Setup at SS, hold at FF, both modes
     - met at 1.0 GHz
     - tile +34.8 / +7.6 ps, top +92.3 / +7.4 ps
   * - Flat timing across the hierarchy, SS and FF, both modes
     - met in every class
     - setup +27.5 ps, hold +7.6 ps at FF and +20.8 ps at SS (worst of all
       classes)
   * - Clock skew over the block
     - at most 100 ps
     - 33.8 ps at SS, 23.2 ps at FF
   * - SLVT share
     - at most 32% per partition
     - tile 3.4%, top 2.5%
   * - Static IR drop
     - tile 1.0%, top 2.0%
     - tile 0.29%, top 1.84% (VDD) and 1.45% (VSS)
   * - Die
     - at most 84,100 um\ :sup:`2`
     - 228.312 x 368.280 um, 84,083 um\ :sup:`2`
   * - Cells
     - about 23,400 a tile and 31,000 for the top, placed
     - 23,429 and 30,975
   * - Global route of the top
     - no overflow against the adjusted capacity
     - 0 tracks at the first route and at the last
   * - Crossings between tiles
     - every one pin to pin at zero offset
     - 2,382 of 2,382, one straight wire each
   * - Coverage, mutants
     - 90% of lines and branches; sign-off's bars
     - 100% at both levels; tile 29 of 30 and 14 of 20, top 26 of 30 and
       20 of 20
   * - DRC, LVS, router violations
     - clean
     - clean at both levels, 0 violations
   * - Power at TT on the workload
     - SRAMs at 3 mW each
     - 307.2 mW (estimate, as in release 1.0)

The deliverables lie where release 1.0's do (below). The top's LEF and timing
models changed: its west-edge pins now spread over the taller strip, and the
clock insertion is 351.3, 256.1 and 202.2 ps at SS, TT and FF. The open items
are release 1.0's below, less the global-route overflow, with hold at FF now
+7.4 ps at the top.

Release 1.0
===========

Release 1.0 is commit c22ec2d on main. The release run (run 010) built
it from a clean clone with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both levels from the RTL to GDS and ran the
sign-off of each with its release bars, then the project's own checks, and
``make handoff RUN=010`` assembled the hand-off package. Both levels gave
SIGNOFF PASS with nothing open, and every own check passed::

    SIGNOFF PASS eq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS belitung_eq: 30 passed; not applicable: lock, frozen, antenna, faults

The rebuilt layouts are byte for byte those of run 009, whose whole sign-off
also passed the lock check in the work tree.

What is delivered
-----------------

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where it lies
   * - GDS of the tile and of the top
     - ``build/handoff/eq_tile/``, ``build/handoff/belitung_eq/`` (by checksum
       in ``handoff/manifest.csv``)
   * - LEF of both levels
     - ``handoff/views/`` and the package
   * - Timing models at SS, FF and TT of both levels
     - ``handoff/views/`` and the package
   * - Routed netlists, with and without physical cells, and SPEF
     - the package (by checksum in the manifest)
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/`` and the package
   * - Pin order
     - the Pin order document and ``handoff/pins/pins.csv``
   * - Scan chains
     - ``handoff/scan/``
   * - Sign-off results
     - ``handoff/signoff/``, and each level's full report in the package
   * - Integration notes
     - the belitung-eq integration notes

Release 1.0's manifest was that of its release run (run 010): every file of
the package with its size and SHA-256, at commit c22ec2d with a clean tree.
The release package was compared file by file with that of run 009, and run
010's record explains each difference (GDS dates, run times and folders, and
six stale check files in run 009's package). handoff/ now holds release 1.1's.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release run (run 010)
   * - Throughput at the FEC output
     - at least 23,000 triples per 1,000 cycles
     - 23,272
   * - Setup at SS, hold at FF, both modes
     - met at 1.0 GHz
     - tile +34.8 / +7.6 ps, top +123.9 / +7.1 ps
   * - Flat timing across the hierarchy, SS and FF, both modes
     - met in every class
     - setup +27.5 ps, hold +7.3 ps at FF and +20.8 ps at SS (worst of all
       classes)
   * - Clock skew over the block
     - at most 100 ps
     - 26.5 ps at SS, 31.5 ps at FF
   * - SLVT share
     - at most 32% per partition
     - tile 3.4%, top 3.7%
   * - Static IR drop
     - tile 1.0%, top 2.0%
     - tile 0.29%, top 1.89% (VDD) and 1.34% (VSS)
   * - Die
     - at most 84,100 um\ :sup:`2`
     - 228.312 x 368.280 um, 84,083 um\ :sup:`2`
   * - Cells
     - about 23,400 a tile and 34,400 for the top, placed
     - 23,429 and 34,428
   * - Crossings between tiles
     - every one pin to pin at zero offset
     - 2,382 of 2,382, one straight wire each
   * - Coverage, mutants
     - 90% of lines and branches; sign-off's bars
     - 100% at both levels; tile 29 of 30 and 14 of 20, top 26 of 30 and
       20 of 20
   * - DRC, LVS, router violations
     - clean
     - clean at both levels, 0 violations
   * - Power at TT on the workload
     - SRAMs at 3 mW each
     - 309.0 mW (estimate, see below)

Open items, misses and estimates
--------------------------------

* Global routing of the top ends with 4 tracks of overflow against the
  adjusted capacity, one track on each of four gcell edges, all with free real
  tracks. Detailed routing is clean. Zero overflow was the closure's target and
  is not met (run 009).
* Mutants that survive the bench, none of which can be seen at a defined
  output (the README lists each with its reason): tile 1 of 30 in all and 6 of
  20 in control, top 4 of 30 in all. The tile's control mutants are caught at
  exactly the bar.
* Design review case R9, the zero units sent when an overflow drops the block
  after a partly sent FEC word, is covered by the model's test only. No bench
  input reaches it in the RTL.
* The SRAMs have typical-only views. Timing through them carries a 10% derate,
  and their power and IR drop rest on the specification's 3 mW each, to which
  sign-off adds the models' own 132.8 mW. Every figure through them is an
  estimate.
* Hold at FF is +7.1 ps at the top, +7.6 ps in the tile and +7.3 ps flat, with
  the 10 ps hold uncertainty inside.
* The kit has no antenna rules, so no antenna check was made at either level.
