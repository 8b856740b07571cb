020: pin-edge blockages beside the SRAMs, the top's global route without overflow
===================================================================================

Run 018's layout missed one target of release 1.2 that release 2.0 keeps: the
top's last global route of the stage left 2 tracks over the adjusted capacity.
This run found the cause, changed the top's floorplan (commit 34be27e), built
both levels in a clone of that commit with an empty build folder (6 threads
for the layout) and recorded sign-off of both levels (``signoff run ...
--record``, 8 threads, commit 34be27e; the figures are in runs/signoff.csv from
commit ea84971). The tile is not changed: its netlist, DEF and views are those
of run 018 byte for byte.

Cause
-----

The congestion report of run 018's last route (``congestion_final.rpt``) names
both edges:

::

    Vertical congestion    capacity:13 usage:14   (121.98, 68.40) - (122.55, 68.97)
    Horizontal congestion  capacity:2  usage:3    (121.41, 84.93) - (121.98, 85.50)

Both lie at the pin edge of feeder SRAM 14 (mirrored, x 114.05 to 122.41 um,
y 69.12 to 102.72 um), whose 208 signal pins stand on M4 at x = 122.38 um over
31.5 um of its height: the first just below the edge's lower end, in the
halo, and the second over the macro beside its pins. Logic started right at
the halo's edge (x = 123.50 um): lane and register-file cells, the collector's
flops and the ten tie cells of the SRAM's constant inputs, so the pin escapes
shared the M2 and M3 tracks beside the edge with those cells' own pins. The
same holds at every SRAM's pin edge; the other edges stayed just under their
capacity.

Change
------

flow/belitung_eq/macros.tcl puts a soft placement blockage beside each SRAM's
pin edge, outside its 1.08 um halo, 2.16 um deep and as tall as the macro and
its halo (24 blockages). It is soft because the rows' end caps stand in it: the
first form, a hard blockage, stopped detailed placement (DPL-0033, end caps
under a placement blockage) and was not routed. Repair buffers may still be
legalized there.

Global route of the top
-----------------------

::

    run 018  first route of the stage: 0             last route: 2 tracks (M3 1, M6 1)
    run 020  first route of the stage: 1 track (1 edge)   last route: 0
             Final congestion report: Total 0 / 0 / 0 (congestion_final.rpt empty)
             Tightest area (69.5, 71.8) (71.8, 74.1) um: 119% of what detailed routing can fill
             Total wirelength: 604,598 um (run 018: 582,810 um)

The last route of the stage is the full route after the repairs; its guides
are the ones that detailed routing follows. The first route, which the
repairs' routes replace, ended one track over on one edge, where run 018's
ended with none. Detailed routing: 0 violations. The congestion map is
runs/020/top_congestion.png ("0 edges over capacity").

Sign-off of both levels (recorded)
----------------------------------

::

    SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF FAIL belitung_eq (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, faults, record
    FAIL  rebuilt      1 of 4 items passed
      fail handoff/views/belitung_eq_ss.lib: 6524 entries differ from build/handoff/views/belitung_eq_ss.lib
      (and the FF and TT models; both abstracts and the tile's models are equal)
    PASS  gatesim      24 of 24 items passed
      note: nothing fails under the pending row belitung_eq:gatesim:final/* in signoff 1.6d:
            remove the row if its fault is mended

``rebuilt`` compares the kept views in handoff/views with the build's: the
top's three timing models follow the new layout, and the copies of this run
were committed with its figures (commit ea84971). Every other check of the
top passed: slack, clocks, electrical, drc, lvs, routing, ir, power, goals,
levels, bench, coverage, mutants and the rest.

Sign-off's gate-level runs of the top's final netlist pass from all their
start states, seed 2 included, where those of runs 017 to 019 failed from seed
2 with the late reset that run 018 traced to the simulator. The simulator is
the same (Verilator 5.046 under signoff 1.6d); whether its lost reset edge
shows depends on the random values that a netlist's registers start with, and
this netlist's do not expose it, as run 016's did not. Sign-off asks for a row
under which nothing fails to be removed, so signoff/pending is empty again,
and ``make signoff`` no longer runs the stand-in ``gate-bench`` (``make
gate-bench`` still runs it alone).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 018
     - Run 020
   * - top setup at SS, func / shift
     - +37.8 / +699.1 ps
     - +32.8 / +631.2 ps
   * - top hold at FF (both modes); at SS
     - +8.2 ps; +26.2 ps
     - +6.6 ps; +31.4 ps
   * - tile setup at SS / hold at FF
     - +35.7 / +6.5 ps
     - +35.7 / +6.5 ps (same layout)
   * - top placed cells (spares included)
     - 29,147
     - 29,653
   * - top cell area, utilisation
     - 4,422.7 um\ :sup:`2`, 74.0%
     - 4,422.0 um\ :sup:`2`, 74.0%
   * - top routed wire length
     - 503,417 um, 372,599 vias
     - 524,332 um, 372,148 vias
   * - power at TT on the workload
     - 302.6 mW
     - 302.9 mW (leakage 3.10 mW of it, SRAM estimates included)
   * - static IR drop of the top
     - 1.83%
     - 1.84% (12.9 mV)
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Hold cells of the top by class (scripts/hold_classes.tcl on the routed
database of the same layout built in a side folder before the record; the
release run 021 gives the figures of record):

::

                         run 018   run 020
    ADC input ports          885       852
    data inputs               82       109
    scan inputs               45        49
    SRAM inputs               15        20
    logic                     10         6
    tile outputs               2         3
    total                  1,039     1,039

The cells that the blockages keep from the pin edges sit a little farther from
their SRAMs; the hold cells moved between classes and their total stayed
(942 at the clock tree, 93 at global route and 4 in the ECO, against 977, 46
and 16).

The flow's ECO stage read the routed top at +64.6 ps of setup before its
threshold swaps (run 018: +101.3 ps), and kept +30.1 ps after them.

Pictures of this layout are in runs/020/ (``make run-pictures RUN=020`` on the
clone's build).

Sign-off on run 018's netlists again, and the stand-in's last runs
------------------------------------------------------------------

Before the layout changed, sign-off's gate-level check was run again alone on
run 018's netlists in the work tree (``signoff run signoff/belitung_eq.toml
--only gatesim``, signoff 1.6d): it failed as before, from seed 2, "FEC word
before the first reset ended" in cycle 4.

The two runs of the stand-in that had not finished on run 018's layout ran
alone from ``random:2`` (``scripts/gate_bench.py`` with ``gate-bench``'s
options, ``--run`` for each, 2 jobs, 7,200 s each)::

    pass  +test=line_rate from random:2 (6510.2 s)
    fail  +test=overflow from random:2 (7200.0 s): timed out after 7200 s

overflow had shown no error up to cycle 14,570 of its 64,890 cycles (the
count of sign-off's run of it); it would need about five hours in the
four-state simulator. On run 018's layout the stand-in so passed 11 of the
bench's 12 runs, and overflow stays undecided.
