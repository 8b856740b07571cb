019: release run of 2.0 from a clean clone, not signed off
===========================================================

A clean clone of commit 565f4a3, beside the sign-off lock, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` (6 threads for the
layout, 8 for sign-off). The routed netlists, DEF and parasitics of both levels
came out byte for byte those of run 018 in the work tree, and the kept views
in handoff/views were rebuilt (sign-off's ``rebuilt`` check). The record check
passed against runs/signoff.csv as committed in 565f4a3 (run 016's figures,
within 2%); run 018's recorded figures were committed afterwards.

::

    SIGNOFF PASS eq_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF FAIL belitung_eq (not signed off): 30 passed; failed: gatesim; not applicable: frozen, antenna, faults
    FAIL  gatesim      12 of 24 items passed
      fail final/test=workload: fails from seed2: BENCH FAIL: 1 errors in run workload, after:
           ERROR [workload] cycle 4: FEC word before the first reset ended
      (the same in all 12 runs of the final netlist from seed 2; with --release the
       pending list's simulator row does not make the item open)

The failing item is the one that run 018 traced to the simulator that
sign-off's gate-level runs use: it loses the bench's reset edge before the
first clock edge. Release 2.0 is therefore not signed off; only SIGNOFF PASS
is.

Own checks of the same run, on the clone's layout::

    flat timing: PASS      (func: setup +30.0 ps at SS inside a tile, hold +8.1 ps at FF)
    flat skew: PASS        (55.1 ps at SS over the clk registers)
    scan shift: PASS       (tile: 8 chains of 576 to 577 flops; top: 10 chains of 544 to 4,923)
    x check: PASS
    eq_tile SLVT 2.1% against 32%: ok;  belitung_eq SLVT 1.1% against 32%: ok
    floorplan check: PASS (0 faults);  top floorplan check: PASS (0 faults)
    routed top check: PASS (0 signal shapes over tiles, 0 of 2382 crossings not joined)
    goals: PASS (hold cells 442 and 1,039; block 197,054 placed, 2,405 spares;
                 leakage 8.522 and 7.708 uW, -62.9% and -69.5%; flat setup +30.0 ps)

The clone's ``gate-bench`` was stopped after about 15 minutes, with no run
finished, so that the same runs on run 018's byte-identical netlists could
finish within the session; its step therefore failed, and the make exited 1.

Hand-off package
----------------

``make handoff RUN=019`` in the clone first stopped in the spare-cell maps
(the package script took the scan chains apart twice); the fix (commit
2283d53, the script alone) was pulled into the clone and the package was made
from the same build: 44 files, 249.9 MB, manifest naming run 019 and commit
2283d53 (clean). ``make footprint``: PASS (both abstracts' SIZE and PIN
sections, 904 and 688 pins, and the pin table of 1,588 pins equal to release
1.2's). ``make handoff-compare MANIFEST=handoff/eco1/manifest.csv`` lists 38
differences against release 1.2's package, each expected:

* the layouts of both levels are new: GDS, netlists, physical netlists and
  parasitics of eq_tile and belitung_eq (8 files);
* the timing models of both levels at SS, FF and TT (6 files): new cells and
  trees behind unchanged pins; the abstracts (LEF) are equal;
* the tile's constraints: the derived hold budgets in ``eq_tile.func.sdc`` and
  one line of ``eq_tile.shift.sdc``;
* the scan chains of both levels and the flat list (4 files): spare flops
  stand in them and the chains are reordered by clock leaf; chains.csv
  changes by one byte in a length;
* the own checks' results (11 files) and sign-off's reports and excerpts (5
  files) of the new runs;
* two files that release 1.2 did not have: the spare-cell maps of both levels.

Files equal to release 1.2's: both abstracts, the pin table and the rest of
the manifest.
