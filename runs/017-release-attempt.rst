017: release run of 2.0 from a clean clone, not signed off
============================================================

A clean clone of commit 023c07b, beside the sign-off lock, with an empty build
folder, ran ``make signoff NUM_CORES=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release``. The tile was signed off with the release bars. The
top failed one check, the gate-level simulation of its final netlist, so
release 2.0 is not signed off and no hand-off package was made from it.

::

    SIGNOFF PASS eq_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    FAIL  gatesim      12 of 24 items passed
      fail final/test=workload: fails from seed2: BENCH FAIL: 1 errors in run workload, after:
           ERROR [workload] cycle 4: FEC word before the first reset ended
      (the same in all 12 runs of the final netlist, seed 2; the synthesized netlist passed)

Every other check of the top that had reported when this record was written
passed, the kept views and the record among them (54 checks of both levels).

Diagnosis
---------

The clone's top netlist is not the work tree's. Its synthesis (22,737 cells)
differs from that of run 016 (22,647 cells), while the tile rebuilt byte for
byte. The top is synthesized against the tile's timing views, and before the
tile's run has written them the build uses stand-in views made from the placed
tile. From an empty build folder the top was synthesized against the stand-ins;
in the work tree, against the tile's views. The synthesis digest does not take
the views in, so neither build saw the other's inputs as changed. Equivalence
holds for the clone's netlist from reset, but with a random start state (seed
2) the final netlist drives ``fec_valid`` high in cycle 4, before the first
reset has ended, which the testbench reports. The work tree's netlist passed
the same check in run 016. What gate of the clone's netlist lets the random
state through was not traced.

The first attempt at the release (commit 717858f) also failed at the top's
kept timing views, which the work tree had written from its own top; the kept
views were then taken from the clone (commit 023c07b).

What failed or was not run
--------------------------

* The top's gate-level simulation of the final netlist (above); open in
  signoff/pending.
* ``make handoff`` and the comparison of its manifest with release 1.2's were
  not run, since the release is not signed off. The footprint was compared on
  the views of run 016 (``make footprint``'s script): abstracts' SIZE and PIN
  sections and the pin table equal to release 1.2's.

The top's verdict and the own checks of the same run, all on the clone's
layout::

    SIGNOFF FAIL belitung_eq (not signed off): 30 passed; failed: gatesim; not applicable: frozen, antenna, faults
    flat timing: PASS
    flat skew: PASS
    scan shift: PASS        (tile and top)
    x check: PASS
    eq_tile ... SLVT 2.1% against 32%: ok;  belitung_eq ... SLVT 1.1% against 32%: ok
    floorplan check: PASS (0 faults);  top floorplan check: PASS (0 faults)
    routed top check: PASS (0 signal shapes over tiles, 0 of 2382 crossings not joined)
    hold eq_tile 442 cells, at most 1,430: PASS;  hold belitung_eq 1,039 cells, at most 1,668: PASS
    cells block 197,054 placed (8 x 21,029 + 28,822), spares 2,405, at most 207,480: PASS
    leakage eq_tile 8.522 uW, -62.9%: PASS;  leakage belitung_eq 7.708 uW, -69.5%: PASS
    flat setup ss +30.0 ps (func inside_tile), at least +20.0: PASS
    goals: PASS
