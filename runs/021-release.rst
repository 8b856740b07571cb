021: release run of 2.0 from a clean clone, signed off
=====================================================

A clean clone of commit ea84971, beside the sign-off lock, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` (6 threads for the
layout, 8 for sign-off; 80 minutes 36 seconds, exit 0). The routed netlists,
DEF and parasitics of both levels came out byte for byte those of run 020, the
kept views in handoff/views were rebuilt, and the record check passed against
run 020's figures in runs/signoff.csv.

::

    SIGNOFF PASS eq_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS belitung_eq: 31 passed; not applicable: frozen, antenna, faults
    PASS  gatesim      24 of 24 items passed
    PASS  record       16 of 16 items passed

Own checks of the same run, on the clone's layout::

    flat timing: PASS     func  ss  setup +20.477  hold +30.249
                          func  ff  setup +274.572 hold +4.353
                          shift ss  setup +619.768 hold +30.249
                          shift ff  setup +828.204 hold +4.345   (ps)
    flat skew: PASS       clk 53.4 ps at SS, 26.7 ps at FF over 41,809 registers;
                          cfg_clk 12.9 / 9.6 ps; the 24 SRAMs 38.1 / 20.1 ps
    scan shift: PASS      tile: 8 chains of 576 to 577 flops; top: 10 chains of 544 to 4,923
    x check: PASS         122 signals watched for 600 cycles after reset
    SLVT: eq_tile 2.1% (21,289 cells), belitung_eq 1.1% (29,653 cells), against 32%
    floorplan check: PASS (0 faults);  top floorplan check: PASS (0 faults)
    routed top check: PASS (0 signal shapes over tiles, 0 of 2382 crossings not joined)
    goals: PASS
      hold eq_tile         442 cells, at most 1,430 (data input 230, input port 117, scan input 95)
      hold belitung_eq   1,039 cells, at most 1,668 (input port 852, data input 109, scan input 49,
                         SRAM inputs 20, logic 6, tile outputs 3)
      cells block      197,560 placed (8 x 21,029 + 29,328), spares 2,405, at most 207,480
      leakage eq_tile    8.522 uW, -62.9% against release 1.1's 22.994
      leakage belitung_eq 7.428 uW, -70.6% against release 1.1's 25.307
      flat setup ss      +20.5 ps (func tile_to_port.row0), at least +20.0

Flat timing by class: the worst setup at SS is the path from a row-0 tile to
the top's scan output port (+20.5 ps, ``tile_to_port.row0``; the tiles' inside
+30.0 ps), and the worst hold at FF is the column chains' scan input ports into
the first scan flop of a row-0 tile (+4.4 ps on 3 endpoints,
``port_to_tile.row0``, ``scan_in[1]`` to ``u_tile_0``; run 018's layout read
+8.1 ps there). That class meets hold, but not the closure's 5 ps hold margin
at FF, which release 2.0 keeps at each level and flat: a miss of 0.65 ps. The
top alone reads +6.6 ps of hold at FF over all its paths.

One attempt at it was built in a side folder on the same commit: the top's
layout repairs the column chains' scan inputs (``scan_in[0]`` to
``scan_in[7]``) against a minimum input delay of -15 ps in its own stage
constraints, as it does the ADC inputs (flow/belitung_eq/cts_post.tcl). Flat
timing then read hold +8.4 ps at FF (that class +20.5 ps) and setup +30.0 ps
at SS, but the top's last global route of the stage ended one track over
again, on a horizontal edge in the halo of feeder SRAM 11's pin edge
(67.83, 82.08) - (68.40, 82.65) um, capacity 8, usage 9. The attempt traded the
global-route target for the hold margin, so it is not in the release, and the
miss is listed in README, Known weaknesses. One attempt was made, not three.

Hand-off package
----------------

``make handoff RUN=021`` in the clone: 44 files, 251.3 MB, manifest naming run
021 and commit ea84971 (clean). ``make footprint``: PASS (both abstracts' SIZE
and PIN sections, 904 and 688 pins, and the pin table of 1,588 pins equal to
release 1.2's). ``make handoff-compare MANIFEST=handoff/eco1/manifest.csv``
lists 38 differences against release 1.2's package, the same files as run
019's comparison and each expected:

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
the manifest. ``make handoff-commit`` wrote the kept part into handoff/.

Run 022 mended the flat margins in the ECO on the routed top and is the
release run of 2.0 (commit a9be09a).
