Run 023: ECO 2 on release 2.0's spare cells
=============================================

ECO 2 makes a COMMIT that finds a ready waiting shadow replace it, so that the
register port no longer waits on the input (case E1 of the design review). The
change was made on the routed top of release 2.0, rebuilt from release 2.0's sources
(its top netlist and SPEF equal to those in the manifest of release run 022),
in metal only, with the flow of flow/eco2 as of commit bec8184. This record covers the three attempts at the wiring, the ECO's own
checks and its sign-off. The release run of 2.1 from a clean clone was not
made.

The change by kind
------------------

Each changed module synthesized alone before and after the change
(``make eco-difference``) maps anew around it, so the difference overstates
what the change needs:

.. code-block:: text

   module               before  after  change
   eq_core_shadow         1017   1018      +1
   eq_adapt_engine        3363   3380     +17
   eq_control              219    220      +1
   total change +19 cells, +0 of them flops

The change itself is one new term (shadow_renew) in three next-state
functions and the shadow clock gate's enable. On the release netlist it takes
seven gates, found from release 2.0's own nets: shadow_ready (an inverter of
the ready OR3), the acknowledge and its QN, !overflow_drained (the clock
gate's term), the synchronized request's QN, and the engine's
``!((!block_seen && shadow_ready) || event_now)``, which with shadow_ready is
the RTL's shadow_open.

Spares used
-----------

Each gate takes the free spare of its kind nearest to the middle of the cells
that it joins; the renew gate and the OR follow the AND4 into its cluster.

.. list-table::
   :header-rows: 1

   * - Output net
     - Spare
     - Cluster
     - Loads and distance (um, Manhattan)
   * - eco2_renew_state
     - spare_c19_and4 (AND4x1)
     - 19
     - spare_c19_and2, 1.2
   * - eco2_request
     - spare_c01_inv1 (INVx1)
     - 1
     - spare_c19_and2, 41.8
   * - eco2_renew
     - spare_c19_and2 (AND2x2)
     - 19
     - spare_c19_or2 0.3, spare_c19_inv0 0.6
   * - eco2_ack_or_renew
     - spare_c19_or2 (OR2x2)
     - 19
     - the acknowledge's OA211, 21.0
   * - eco2_renew_n
     - spare_c19_inv0 (INVx1)
     - 19
     - spare_c08_and2 33.3, spare_c02_and2 6.2
   * - eco2_matrix_done_next
     - spare_c08_and2 (AND2x2)
     - 8
     - shadow_matrix_done's D, 26.3
   * - eco2_table_sent_next
     - spare_c02_and2 (AND2x2)
     - 2
     - shadow_table_sent's D, 18.4

No start gate is left unused: every release gate whose output the change
reads keeps its other loads, and the clock gate's enable AND3 keeps its place
with its first input moved from the copy to the acknowledge's QN. No spare flop
is used, so no clock leaf or chain changes. Spares left in the control area's
clusters: 8 of 12 in cluster 19, 11 in clusters 1, 2 and 8, 12 in the others.

Attempts
--------

1. The block event term itself (the OR3 ``u_control._1850_`` on the take's
   path) as the event input, and the copy ORed in front of the clock gate and
   the acknowledge. Flat setup at SS: -1.5 ps from block_start to
   ``matrix[22]``. The OR3x1 now drove 18 um of wire to cluster 19 and took
   102.8 ps where it had taken about 65.
2. The event taken from the engine's hold-or-event inverter
   (``u_control.u_engine._5676_``), which is off that path. The greedy choice
   then put the renew gate in cluster 8, between cluster 19 and the request's
   inverter, and the path to the clock gate ran there and back: -39.1 ps from
   shadow_matrix_done to the clock gate's enable.
3. The renew gate and the OR follow the AND4 (+12.1 ps, the OR in series with
   the copy's own path to the clock gate, under the 20 ps goal), and then the
   renew enters the acknowledge's next state beside the acknowledge while the
   clock gate reads the acknowledge's QN in place of the copy. The copy's path
   is release 2.0's again.

Routing and layers
------------------

The changed nets are routed in a scratch session from the patched DEF, on M2
to M4, with the 8,790 nets whose wires lie within 15 um of the change held as
special wiring and 25,255 far nets left out. The router finished with no
violation after one repair pass, and its global route had no overflow
(``Total ... 0 / 0 / 0``). Every changed net had no wire above M3 before, which
the script checks, so no upper layer loses a wire.

20 nets were rerouted: 7 new outputs, 9 release nets that gain or lose a pin
(``u_control._1182_``, ``_1203_``, ``_1216_``, ``_1221_``,
``u_core_shadow._0003_``, ``u_core_shadow._0006_``, ``u_engine._3355_``,
``_3452_``, ``_3453_``) and the tie nets of clusters 1, 2, 8 and 19. Every other
net's DEF entry equals release 2.0's, and so does every component line.

Mask list (``make mask-list``, release 2.0's stream against the ECO's):

.. code-block:: text

   mask list: belitung_eq, 7 of 49 layers differ
     19/0     M1         158 shapes
     20/0     M2         432 shapes
     21/0     V1         158 shapes
     25/0     V2         198 shapes
     30/0     M3         669 shapes
     35/0     V3         340 shapes
     40/0     M4         424 shapes
   allowed layers: PASS, 0 changed layers outside the list

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 022)
     - ECO 2 (run 023)
   * - flat setup, func SS (worst)
     - +30.0 ps, inside a tile
     - +30.0 ps, inside a tile (strip +30.0)
   * - flat hold, func FF
     - +8.4 ps
     - +8.4 ps
   * - top setup SS / hold FF (sign-off)
     - +32.8 / +8.5 ps
     - +32.8 / +8.5 ps
   * - hold cells top, block cells
     - 1,041, 197,562
     - 1,041, 197,562

Own checks on the ECO's top (``make eco-checks``): flat timing, flat skew, scan
shift through every chain of both levels, the four-state reset check on the
copy's RTL, both floorplan checks, the routed top check, the global-route
overflow of the changed nets and the mask list pass. The goals pass but the
top's leakage, which reads the ECO sign-off's power report (see below).

Sign-off
--------

``signoff run signoff/belitung_eq_eco2.toml -j 8`` on this build (whole run,
started before the six replacement runs joined the copy's design description,
so its bench, coverage and gate-level items ran the 12 runs of release 2.0 on
the changed RTL and netlist):

.. code-block:: text

   PASS  lock         2 of 2      PASS  frozen      19 of 19
   PASS  rebuilt      4 of 4      PASS  slack       42 of 42
   PASS  placement    4 of 4      PASS  equiv        6 of 6
   PASS  structure    7 of 7      PASS  rtl          7 of 7
   PASS  electrical  13 of 13     PASS  crossings    7 of 7
   PASS  bench       16 of 16     PASS  coverage     8 of 8
   PASS  gatesim     24 of 24     PASS  routing      6 of 6
   PASS  power        4 of 4      PASS  ir           2 of 2
   PASS  lvs          7 of 7      PASS  grid, macros, sdc, clocks, corners,
                                        constrained, exceptions, design, size
   N/A   antenna      the kit has no antenna rules

equiv proves the routed ECO netlist equal to the copy's synthesized netlist,
and rtl compares it with the copy's RTL. frozen holds ports, pins, pin order,
outline, placement, clock tree, base layers and V4 to Pad, with the figures
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 20, so the ECO's goals pass (8 of 8). mutants and drc pass too.
The run ends:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail eq_tile: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for belitung_eq_eco2
   SIGNOFF FAIL belitung_eq_eco2 (not signed off): 30 passed; failed: levels, record

Both are of this build, not of the ECO. The tile's GDS in this build was
written again by a rebuild of its last stages (its netlist and SPEF equal to
release 2.0's, its stream not byte-equal, as run 021 already saw), and no
sign-off of the tile has judged that stream; ``make signoff`` runs the tile's
sign-off first. The ECO has no recorded figures yet: a run with ``--record``
writes them, before the release run.

Not done
--------

* The release run of 2.1 from a clean clone with an empty build folder
  (``make signoff SIGNOFF_FLAGS=--release``) and its hand-off package; the
  ECO's hand-off views were made from this build (``make handoff-eco-views``).
* The spare map of the hand-off does not yet mark used spares.
* The six replacement runs in sign-off's bench, coverage, mutants and
  gate-level items (the run above used release 2.0's twelve), and a record run
  of the ECO's figures. Outside sign-off, on the copy's RTL, the bench's full
  list passed 18 of 18 in Verilator and the six new runs passed in the
  four-state simulator; with the RTL change reversed, run replace fails
  (a register write not acknowledged after 1,500 cycles). The worst
  acknowledge measured was 14 edges against the bound of 15 (a request in the
  take cycle of a row-3 block, 111 cycles of core wait).
* Not run: back-to-back COMMITs at full rate while updates are due, the new
  runs at gate level, and a register reset less than one cycle before the
  registering edge (by reading, the request can still pulse once, against the
  interface document's "dropped whole"; release 2.0 has the same behaviour).
