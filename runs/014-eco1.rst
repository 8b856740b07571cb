014: ECO 1 on the routed top of release 1.1
==============================================

ECO 1 drops a commit once an overflow has left no stored block to start, and
reports the drop in the new sticky flag STATUS[2], so that the register port
never waits on the data path without bound (eco/README.rst). The patches of
eco/eco1 went into the copy in build/eco1/tree, and ``make eco`` synthesized
the copy and ran flow/eco1/belitung_eq.tcl on the routed top of release 1.1,
which the make flow rebuilt unchanged. The ECO's sign-off ran whole with
``--record`` (commit 74b218a records its figures), after a fresh sign-off of the tile for the
levels check, and ``make eco-checks`` ran the own checks on the ECO's top.

Verdicts
--------

::

    SIGNOFF PASS belitung_eq_eco1: 31 passed; not applicable: antenna, faults, record
    frozen       7 of 7 items passed (clock_tree: frozen.except allows 2 changes)
    goals        5 of 5 items passed
    levels       1 of 1 items passed (eq_tile: SIGNOFF PASS, 28 passed, on this GDS)
    mutants      26 of 30 over all modules, 20 of 20 in control logic
    coverage     100% of lines and branches
    flat timing: PASS
    flat skew: PASS
    scan shift: PASS        (tile, 8 chains)
    scan shift: PASS        (top, 10 chains; chain 8 has 4,905 flops)
    x check: PASS           (122 signals, the drop flag, the drained state and cfg_rdata[2] among them)
    belitung_eq ... 30988 cells ... SLVT 2.5% against 32%: ok
    floorplan check: PASS (0 faults)
    top floorplan check: PASS (0 faults)
    routed top check: PASS (0 signal shapes over tiles, 0 of 2382 crossings not joined)

The record check had no row of the ECO to compare with; this run wrote it
(runs/signoff.csv). The four mutants that survive are those of release 1.1
(README, Known weaknesses); mutant 107 of the first ECO sign-off, the drained
state's count comparison stuck at 0, survived until the new checks of the
bench were in, and bench run ``core_reset`` now catches it.

Cells of the change
-------------------

Flat synthesis of the whole top maps anew around a change: the copy gave
22,674 cells against 22,675, with 667 cells of one kind traded for another
across units that the change does not touch. ``make eco-difference`` therefore
synthesizes each changed module alone, from the checkout and from the copy,
with the flow's libraries and cells:

::

    module               before  after  change  by kind (Vt flavours merged)
    eq_core_shadow         1011   1017      +6  AND2x2 +1 AND3x1 -1 AND4x1 +1 AO21x1 +1 DFFHQNx1 +1 INVx1 +1 NOR2x1 +1 OR2x2 +1
    eq_slot_scheduler       401    407      +6  (16 kinds, ABC remaps the counter's logic)
    eq_reg_file            1693   1702      +9  (20 kinds, ABC remaps the read mux)
    eq_control              217    219      +2  AND2x2 +2 AND3x1 -1 AO32x1 -1 DFFHQNx1 +1 OAI21x1 +1
    total change +23 cells, +2 of them flops

The ECO's goals follow from it: at most 23 cells added, and at most 92 nets
rerouted (four signal nets a cell).

What the script did
-------------------

The script finds the nets of the change from the registers and the clock gate
that it touches (the copy gate's standby input is the one input that comes
neither from the request, the reset, the acknowledge nor the pending flag, and
the snapshot select is the AO32 ahead of cfg_rdata[1] whose third input holds
snap_commit_busy), and fails if one is not where it expects it. It adds 13
cells, all LVT:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - no stored block left after an overflow (overflow_drained)
     - NAND3x1 x 2, NOR3x1, INVx1
   * - the copy no longer waits for the standby bank once drained
     - OR2x2 on the copy gate's standby input
   * - a drained copy loads no shadow and leaves none waiting
     - AND2x2 on the shadow clock gate's enable, AND2x2 on shadow_pending's D
   * - the sticky drop flag, cleared by core reset
     - SDFHx1 ``u_control.u_core_shadow.commit_dropped$_DFFE_PP_``, AO22x1, INVx1
   * - its snapshot, on the snapshot clock gate
     - SDFHx1 ``u_control.snap_commit_dropped$_DFF_P_``
   * - STATUS[2] into cfg_rdata[2]
     - NOR3x1 (address bits 1:0 = 0 with the flag), AO31x2 ahead of cfg_rdata[2]

The two flops take the clock leaf nets and scan enables of shadow_pending and
snap_commit_busy, and go into chain 8 just ahead of those two flops, which
makes chain 8 two flops longer (4,905). Each cell went into a run of fill
cells near its nets, placed from the registers that it feeds backwards, and 23
fill cells under them were removed; the greatest distance from a cell to the
mean of its nets is 10.4 um (the drained gate, where the rows nearer were
full). No start cell moved. Six nets that lost a pin were routed again and 29
that gained one were extended from their wires; the router ended with no
violation, and the copy's RTL was proved equal to the routed ECO netlist by
the equivalence checker before sign-off (EQUIVALENT, scan enable held low).
The same proof on the release 1.1 netlist against the copy's RTL does not pass
(exit 2, no relation between the registers found).

[frozen] gave::

    ports, pins, pin_order, outline, placement: 0 changes
    clock_tree: 2 changes, the two new flops, both listed under except
    cells_added 13 (goal at most 23), cells_removed 0, cells_resized 0,
    cells_moved 0 (goal 0), nets_rerouted 45 (goal at most 92)

The 23 fill cells that the new cells replace are not counted as removed.

Timing before and after
-----------------------

Release 1.1 is run 012's sign-off (run 013 rebuilt it byte for byte); the ECO
is this run's. Flat timing is the own check on both netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - setup, ``func``, SS
     - +92.3 ps
     - +92.3 ps
   * - hold, ``func``, FF and SS
     - +7.4 / +25.3 ps
     - +7.4 / +25.3 ps
   * - setup, ``shift``, SS
     - +733.1 ps
     - +710.5 ps
   * - clock skew, port skew, insertion at SS
     - 27.4, 11.4, 374.8 ps
     - 27.4, 11.4, 374.8 ps
   * - flat setup at SS, hold at FF (``func``)
     - +27.5 / +7.6 ps
     - +27.5 / +7.6 ps
   * - flat setup at SS (``shift``)
     - +727.2 ps
     - +696.4 ps
   * - flat skew at SS and FF
     - 33.8 / 23.2 ps (41,629 registers)
     - 33.8 / 23.2 ps (41,631 registers)
   * - placed cells, cell area
     - 30,975, 4,541.1 um\ :sup:`2`
     - 30,988, 4,543.2 um\ :sup:`2`
   * - power at TT, IR drop
     - 307.21 mW, 1.84%
     - 307.22 mW, 1.84%
   * - wire length
     - 531,364 um
     - 531,867 um

The only figure that moves is the shift mode's setup, whose worst path is now
the new STATUS[2] path from the snapshot flop of the drop flag to cfg_rdata[2],
a crossing from ``clk`` to ``cfg_clk`` held to one nanosecond by the
constraints. It keeps more than half of that bound.

What spare cells would have given
---------------------------------

A metal-only change is the next step for this block, so the ECO's cells were
counted as a set of spares would have to offer them. The change needed 13
cells of 8 kinds: SDFHx1 x 2, NAND3x1 x 2, NOR3x1 x 2, INVx1 x 2, AND2x2 x 2,
OR2x2, AO22x1 and AO31x2. Eleven of them sit in the strip's control area
(between x 58 and 109 um and y 34 and 69 um)
and two near the scheduler (x 129 to 134 um, y 19 to 22 um), so spares would
have served in two groups: one near the control with at least the 11 cells
there, and one near the scheduler with two NAND3 (or four two-input gates).
Both spare flops would need a way onto a clock leaf and the scan enable in
metal, which a spare flop tied to a leaf of its region from the start gives,
and the chain 8 rewiring is metal only. With such spares no fill cell would
have been removed, and [frozen] could keep base_layers. A generic set of
NAND2, NOR2 and INV in place of the three- and four-input kinds would need
about twice the cells for the same functions.

What was not checked
--------------------

The review's fault E1 (design review) stays: with the input stopped and no
overflow, a second COMMIT behind a waiting shadow still waits for the next
block start. No bench run covers it. A core reset inside the open handshake of
a dropped commit was simulated in the review only.

Pictures
--------

runs/014/top.png and runs/014/strip.png show the ECO's top and its strip,
drawn from the ECO's final DEF by flow/pictures/top.tcl (``PICTURE_DEF`` set to
``build/belitung_eq/results/asap7/belitung_eq/eco1/6_final.def`` and
``PICTURE_SCRIPT=flow/pictures/top.tcl`` for ``openroad -exit
flow/pictures/open_layout.tcl``). At this scale they equal run 012's, as they
should: 13 cells in place of 23 fill cells.
