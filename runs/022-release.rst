022: the flat margins at the column chains' scan ports, release run of 2.0
=========================================================================

Run 021 signed off release 2.0 at commit ea84971 with one margin of the
closure missed: flat hold at FF read +4.4 ps on the column chains' scan input
ports into the first scan flop of a row-0 tile, against the 5 ps that release
2.0 keeps at each level and flat. Flat setup at SS was +20.5 ps on the paths
from a row-0 tile's last scan flop to the top's scan outputs, just over the
goal of +20 ps.

Cause and change
----------------

Flat timing counts the top's port budgets from the mean clock arrival over
every register, the tiles' included, which lies before the top's own mean (the
same cause as at the ADC inputs, run 016). So the scan input ports of chains 0
to 7, which go straight into a row-0 tile, read less hold flat than at the top
alone, and their scan outputs less setup. The top's layout already repairs the
ADC inputs against a minimum input delay of -15 ps in its own stage
constraints.

The first attempt (run 021's record) set the same -15 ps on ``scan_in[0]`` to
``scan_in[7]`` after the clock tree. Flat hold rose to +8.4 ps, but the changed
placement and repairs left one track of global-route overflow at feeder SRAM
11's pin edge. The second attempt (commit eb68ec3) moves both allowances into
the ECO on the routed top (flow/belitung_eq/eco.tcl), so that the layout up to
the global route stays that of run 020: the ECO repairs the scan inputs of
chains 0 to 7 against a minimum input delay of -15 ps, and its threshold swaps
keep the setup slack of their scan outputs against an output delay 15 ps
larger. Sign-off and the timing models keep the specification's budgets from
the SDC. In a side build of that commit, before the release run:

::

    ECO: routed hold WNS -5.9 ps against the new allowance; 6 hold cells (4 before);
         after the ECO setup +30.1 ps, hold +9.1 ps, 0 slew, load or fanout misses; 0 router violations
    flat timing: func ss setup +30.017 hold +30.249; func ff setup +281.318 hold +8.364
                 port_to_tile.row0 hold at FF +23.3 ps (was +4.4)
                 tile_to_port.row0 setup at SS +33.1 ps (was +20.5)
    global route: as run 020 (last route of the stage 0, first route 1 track)
    hold cells of the top: 1,041 (1,039 before)

A first side build with the input allowance alone read flat setup at SS of
+19.5 ps on ``tile_to_port.row0``: the threshold swaps had taken the output
paths' slack, which the output allowance now keeps.

The top's timing models follow the ECO's cells (two delay cells on scan
inputs, other threshold swaps), so the kept copies in handoff/views were
renewed from that side build (commit a9be09a) before the release run.

Release run
-----------

A clean clone of commit a9be09a, beside the sign-off lock, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` (6 threads for the layout,
8 for sign-off).

The routed netlists of both levels equal those of the side build, and the
kept views were rebuilt; the record check passed against run 020's figures
(within sign-off's bounds: slack 20 ps, others 2%). 81 minutes, exit 0.

::

    SIGNOFF PASS eq_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS belitung_eq: 31 passed; not applicable: frozen, antenna, faults
    top: setup +32.8 ps at SS, hold +8.5 ps at FF (func; shift +631.2 / +8.5 ps);
         power 302.9 mW at TT on the workload; IR drop 1.84%; 29,655 placed cells

Own checks of the same run::

    flat timing: PASS     func  ss  setup +30.017  hold +30.249
                          func  ff  setup +281.318 hold +8.364
                          shift ss  setup +619.768 hold +30.249
                          shift ff  setup +828.204 hold +8.364   (ps)
                          port_to_tile.row0 hold at FF +23.3 (run 021: +4.4);
                          tile_to_port.row0 setup at SS +33.1 (run 021: +20.5)
    flat skew: PASS       clk 53.4 ps at SS, 26.7 ps at FF
    scan shift: PASS (both levels);  x check: PASS
    SLVT: eq_tile 2.1%, belitung_eq 1.1%
    floorplan check, top floorplan check: PASS;  routed top check: PASS (0 over tiles, 2,382 of 2,382 joined)
    goals: PASS
      hold eq_tile 442, belitung_eq 1,041 (input port 854, data input 109, scan input 49,
           SRAM inputs 20, logic 6, tile outputs 3)
      cells block 197,562 placed (8 x 21,029 + 29,330), spares 2,405, at most 207,480
      leakage eq_tile 8.522 uW (-62.9%), belitung_eq 7.489 uW (-70.4%)
      flat setup ss +30.0 ps (inside a tile)

The global route is run 020's (the last route of the stage without overflow;
the first route of the stage 1 track over). Detailed routing and the ECO's
routing: 0 violations.

Hand-off package
----------------

``make handoff RUN=022`` in the clone: 44 files, 251.3 MB, manifest naming run
022 and commit a9be09a (clean). ``make footprint``: PASS. ``make
handoff-compare MANIFEST=handoff/eco1/manifest.csv``: 38 differences against
release 1.2's package, the same files as in run 021's comparison, each
explained there. Against run 021's package 23 files differ: the top's layout
files (GDS, netlists, parasitics) and timing models, the own checks' results
and sign-off excerpts, the top's scan lists (other cells on the chains at the
ECO's delay cells), and the tile's GDS, whose netlist, DEF and parasitics are
equal (the GDS checksum alone differs; not examined further). ``make
handoff-commit`` wrote the kept part into handoff/.
