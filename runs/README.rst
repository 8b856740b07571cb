Runs
====

Each run that decided something has a record here. Timing is at SS for setup
and FF for hold, in the ``func`` mode, one corner a session. Cells exclude
fill, decap and tap cells. runs/signoff.csv holds the figures that the sign-off
command wrote with ``--record``, and its history holds those of runs 006, 009
and 012.

Area is the die area, the outline that the floorplan sets. It is taken from the
outline in the run's record or from the ``die_area_um2`` figure that the run's
sign-off recorded, and a row with two levels gives the tile and then the top.
Runs 010 and 013 rebuilt the layouts of runs 009 and 012 byte for byte, so they
carry the same areas. The cell is empty where the run's record gives no
outline.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and stage
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - GRT overflow
     - DRC
     - Cells
     - Utilization
     - SLVT
     - Die area (um\ :sup:`2`)
   * - 001
     - tile, synthesis at 2, 3 and 4 taps
     - met
     -
     -
     -
     - 16,840 / 18,369 / 20,076
     -
     -
     -
   * - 002
     - tile, placed
     - +28.3 / 0
     - +0.8 (ideal clock)
     -
     -
     - 20,685
     - 58.7%
     - 4.6%
     - 6,269
   * - 003
     - tile, routed and final
     - +27.5 / 0
     - +4.5
     - 0 (1 track in a middle pass)
     - 0
     - 23,429
     - 63%
     - 3.4%
     -
   * - 004
     - top, placed
     - +52.9 / 0
     - -17.7 (ideal clock)
     -
     -
     - 42,339
     - 75%
     - 1.0%
     - 84,083
   * - 004
     - top, routed and final
     - +4.3 / 0
     - +2.0
     - 5,001 tracks, none short of real tracks
     - 0
     - 47,579
     - 76%
     - 6.1%
     - 84,083
   * - 004
     - flat, both levels, own check
     - +4.3 / 0
     - +7.2
     -
     -
     -
     -
     -
     -
   * - 005
     - top, power grid reworked, routed and final
     - +41.1 / 0
     - +7.1
     - 6,206 tracks, 1 edge short of real tracks
     - 0
     - 48,586
     - 76%
     - 7.8%
     -
   * - 006
     - sign-off of both levels: SIGNOFF PASS
     - tile +34.8 / 0, top +55.9 / 0
     - tile +7.6, top +6.8
     -
     - 0
     - 23,429 / 48,586
     - 62.6% / 76.0%
     - 3.4% / 7.8%
     - 6,269 / 84,083
   * - 006
     - flat, both levels, own check
     - +27.5 / 0
     - +7.1
     -
     -
     -
     -
     -
     -
   * - 007
     - bench phase for the FFE delay line; bench, coverage, gates and mutants of both levels
     -
     -
     -
     -
     -
     -
     -
     -
   * - 008
     - whole sign-off again on the landed flow: SIGNOFF PASS; the top's hand-off views
     - tile +34.8 / 0, top +55.9 / 0
     - tile +7.6, top +6.8
     -
     - 0
     - 23,429 / 48,586
     - 62.6% / 76.0%
     - 3.4% / 7.8%
     - top 84,083
   * - 009
     - top laid out again for its global route; whole sign-off: SIGNOFF PASS
     - tile +34.8 / 0, top +123.9 / 0
     - tile +7.6, top +7.1
     - 6 tracks at the first route, 4 at the last, all with free tracks
     - 0
     - 23,429 / 34,428
     - 62.6% / 74.4%
     - 3.4% / 3.7%
     - 6,269 / 84,083
   * - 009
     - flat, both levels, setup and hold at SS and FF, own check
     - +27.5 / 0
     - +7.3 (FF), +20.8 (SS)
     -
     -
     -
     -
     -
     -
   * - 010
     - release 1.0 from a clean clone, layout equal to run 009: SIGNOFF PASS with the release bars
     - tile +34.8 / 0, top +123.9 / 0
     - tile +7.6, top +7.1
     - 6 tracks at the first route, 4 at the last
     - 0
     - 23,429 / 34,428
     - 62.6% / 74.4%
     - 3.4% / 3.7%
     - 6,269 / 84,083
   * - 011
     - top, congestion study on scratch copies to global route (two variants to GDS); release layout unchanged
     - variants +111.6 and +77.3 / 0 (flow's extraction)
     - variants +6.9 and +7.1
     - release 6 and 4; closest variants 1 and 1, 2 and 1
     - 0 in both variants
     -
     -
     -
     -
   * - 012
     - both levels, top laid out again (row channels 4.59 um, SRAM gap 24.72 um, delay cells, final full global route): SIGNOFF PASS
     - tile +34.8 / 0, top +92.3 / 0
     - tile +7.6, top +7.4
     - 0 tracks at the first route and at the last
     - 0
     - 23,429 / 30,975
     - 62.6% / 74.1%
     - 3.4% / 2.5%
     - 6,269 / 84,083
   * - 013
     - release 1.1 from a clean clone, layout equal to run 012: SIGNOFF PASS with the release bars and the lock
     - tile +34.8 / 0, top +92.3 / 0
     - tile +7.6, top +7.4
     - 0 tracks at the first route and at the last
     - 0
     - 23,429 / 30,975
     - 62.6% / 74.1%
     - 3.4% / 2.5%
     - 6,269 / 84,083
   * - 014
     - ECO 1 on release 1.1's routed top (13 cells added, none moved, 45 nets rerouted): SIGNOFF PASS of belitung_eq_eco1
     - top +92.3 / 0
     - top +7.4
     - not reported by the incremental route; 0 router violations
     - 0
     - 30,988
     - 74.1%
     - 2.5%
     - 84,083
   * - 015
     - release 1.2 from a clean clone: release 1.1's layouts byte for byte and ECO 1, SIGNOFF PASS of eq_tile, belitung_eq and belitung_eq_eco1 with the release bars and the lock
     - tile +34.8 / 0, top +92.3 / 0
     - tile +7.6, top +7.4
     - 0 tracks (release 1.1's routes)
     - 0
     - 23,429 / 30,988
     - 62.6% / 74.1%
     - 3.4% / 2.5%
     - 6,269 / 84,083
   * - 016
     - release 2.0 layout: scan reorder by leaf, top skew bound 15 ps, early SRAM clocks, own ADC leaves, tile budgets from the top's trees, hold repair to the margin, threshold swaps, spare cells; SIGNOFF PASS of both levels before the last hold fix
     - tile +35.7 / 0, top +38.2 / 0
     - tile +6.5, top +3.4 (+7.7 after the ECO margin of 9 ps, slack check alone)
     - 0 tracks at the first and the last route
     - 0
     - 21,289 / 29,173 (spares included)
     - 60.2% / 74.1%
     - 3.8% / 1.2%
     - 6,269 / 84,083
   * - 017
     - release 2.0 from a clean clone: SIGNOFF PASS of eq_tile with the release bars; belitung_eq fails the final netlist's gate-level simulation (seed 2), not released
     - tile +35.7 / 0
     - tile +6.5
     - 0 tracks
     - 0
     - 21,289 / top's synthesis 22,737
     -
     -
     - 6,269 / 84,083
   * - 018
     - release 2.0 layout rebuilt in the work tree from an empty build folder (the clone's of run 017): gate-level failure traced to the simulator; sign-off recorded, SIGNOFF PASS of eq_tile, belitung_eq open on that item alone
     - tile +35.7 / 0, top +37.8 / 0
     - tile +6.5, top +8.2
     - 0 at the first route, 2 tracks at the last
     - 0
     - 21,289 / 29,147 (spares included)
     - 60.2% / 74.0%
     - 2.1% / 1.1%
     - 6,269 / 84,083
   * - 019
     - release 2.0 from a clean clone of 565f4a3: run 018's layouts byte for byte; SIGNOFF PASS of eq_tile with the release bars, belitung_eq fails only the gate-level item (signoff/pending, simulator)
     - tile +35.7 / 0, top +37.8 / 0
     - tile +6.5, top +8.2
     - as run 018
     - 0
     - 21,289 / 29,147
     - 60.2% / 74.0%
     - 2.1% / 1.1%
     - 6,269 / 84,083
   * - 020
     - top with soft blockages beside the SRAMs' pin edges (tile unchanged), built from an empty build folder; sign-off recorded: tile PASS, top every check but rebuilt (kept top timing models renewed); gate-level runs pass
     - tile +35.7 / 0, top +32.8 / 0
     - tile +6.5, top +6.6
     - 1 track at the first route, 0 at the last
     - 0
     - 21,289 / 29,653 (spares included)
     - 60.2% / 74.0%
     - 2.1% / 1.1%
     - 6,269 / 84,083
   * - 021
     - release 2.0 from a clean clone of ea84971: run 020's layouts byte for byte; SIGNOFF PASS at both levels with the release bars, every own check passes (flat hold +4.4 ps at FF, under the 5 ps margin)
     - tile +35.7 / 0, top +32.8 / 0
     - tile +6.5, top +6.6
     - as run 020
     - 0
     - 21,289 / 29,653
     - 60.2% / 74.0%
     - 2.1% / 1.1%
     - 6,269 / 84,083
   * - 022
     - release 2.0 from a clean clone of a9be09a: run 020's layout with the ECO's repairs at the column chains' scan ports; SIGNOFF PASS at both levels with the release bars, every own check passes (flat setup +30.0 ps, hold +8.4 ps)
     - tile +35.7 / 0, top +32.8 / 0
     - tile +6.5, top +8.5
     - as run 020
     - 0
     - 21,289 / 29,655
     - 60.2% / 74.0%
     - 2.1% / 1.1%
     - 6,269 / 84,083
   * - 023
     - ECO 2 on a rebuild of release 2.0: seven spares wired, 20 nets rerouted on M1 to M4 with every other wire held; sign-off on this build: 30 passed (frozen, equiv, rtl, slack, drc, lvs, mutants, goals, gate level on 12 runs), levels and record failed (the tile's stream not judged in this build, no recorded figures yet)
     - top +32.8 / 0, flat +30.0
     - top +8.5, flat +8.4
     - 0 (changed nets)
     - 0 router violations
     - 21,289 / 29,655
     - as run 022
     - 2.1% / 1.1%
     - 6,269 / 84,083
   * - 024
     - documents against release 2.0's RTL: the bench's 12 runs with a monitor of the time from a block's slot to its FEC words (worst 124 cycles, first word 108 to 114), every run passes
     -
     -
     -
     -
     -
     -
     -
     -
   * - 025
     - documents against release 2.0's RTL and ECO 2's copy: a write behind a COMMIT is acknowledged in two cycles (read, not simulated); the copy's design check fails on 18 bench runs against 12
     -
     -
     -
     -
     -
     -
     -
     -
