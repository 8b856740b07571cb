012: the top's global route without overflow
=============================================

Commit e04ce38. The tile's RTL, constraints and layout are those of run 009, and
its layout was rebuilt byte for byte. The top was laid out again from the
floorplan with the three changes below, then both levels went through the
whole sign-off with ``--record`` and every own check.

Cause and fixes
---------------

Run 011 measured the cause of the last tracks of overflow: over an SRAM only
M6 runs east-west, and the nets that cross the inner feeder pairs ask 504 and
617 tracks of it where the two SRAM rows give about 390. The router filled M6
over the pairs and stopped with a few single tracks left, whatever the
settings.

* The channels between tile rows hold only ties, the tiles' clock and scan
  enable buffers and straight crossings. They now take the least pitch that
  leaves them 4.5 um (tile pitch 62.64 um, channels 4.59 um in place of
  8.91), and the 21.6 um that this frees goes to the gap between the SRAM
  rows, now 24.72 um with every routing layer. The die is unchanged
  (228.312 x 368.280 um), and so are the pin and lane bands. The gap holds
  the adaptation engine, the register file and a third of the strip's cell
  area.
* Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67, LVT and RVT),
  which the platform bars with its other weak cells. The tree stage's hold
  repair, which put four or five buffers on each ADC input in the pin band,
  now adds 1,311 cells in place of 2,406.
* The global-route stage ends with a full route of the repaired netlist. The
  incremental updates after the repairs keep the routes of every net they
  don't touch and left 1 track over (2 after the design repair, 1 after hold
  repair); the full route has none.

The first route of the new floorplan has no overflow, and neither has the
stage's last route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              717023        115199           16.07%             0 /  0 /  0
    M4              753936        193049           25.61%             0 /  0 /  0
    M6              654391        179567           27.44%             0 /  0 /  0
    Total          4434338        937298           21.14%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (68.4, 35.3) (70.7, 37.6) um: 119% of what detailed routing can fill; 1.2% of the die is above 100%.

.. list-table:: Overflow by layer, first route and last route of the stage (tracks)
   :header-rows: 1

   * - Layer
     - Run 009, first / last
     - Run 012, first / last
   * - M2
     - 2
     - 0 / 0
   * - M3
     - 1
     - 0 / 0
   * - M4
     - 1
     - 0 / 0
   * - M5
     - 0
     - 0 / 0
   * - M6
     - 2
     - 0 / 0
   * - M7
     - 0
     - 0 / 0
   * - Total
     - 6 / 4
     - 0 / 0

Run 009's table gives its per-layer split at the first route only. The
router's first pass, before its rip-up rounds, fell from 32,486 tracks
(13,169 edges short) to 15,841 (4,515), the global-route wire from
713,534 um to 613,976 um, and detailed routing again ended with 0
violations.

Cells
-----

``make -f tools/flow.mk LEVEL=belitung_eq census`` on the new layout, against
run 009:

.. list-table::
   :header-rows: 1

   * - Kind and step
     - Run 009
     - Run 012
   * - logic from synthesis, after the floorplan's ties
     - 22,632
     - 22,632
   * - tie cells
     - 2,468
     - 2,468
   * - port buffers, at placement
     - 676
     - 676
   * - slew, load and wire-length buffers, placement to global route
     - 1,445
     - 1,464
   * - setup buffers after placement
     - 2,193
     - 0
   * - rebuilt logic, net of removed logic
     - 183 and -179
     - 34 and -36
   * - clock tree buffers and gates
     - 444
     - 402
   * - hold buffers and delay cells, clock tree and global route
     - 4,566
     - 3,335 (1,311 and 2,017, with 7 from synthesis)
   * - placed and routed, without macros
     - 34,428
     - 30,975

Setup repair added no buffers on the new strip, and the delay cells took a
quarter off the hold padding.

Sign-off and own checks
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` (8 threads, 45 minutes): both levels in
full, then every own check. Both gave SIGNOFF PASS, the die-area goal and the
kept hand-off views included, and the figures were recorded in
runs/signoff.csv::

    SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record
    SIGNOFF PASS belitung_eq: 30 passed; not applicable: frozen, antenna, faults, record

Extracts of the top's report::

    PASS  slack    setup/func/SS 0.092285 ns, u_control.u_engine.next_release[2] to u_control.u_engine.cand_theta[11]
                   hold/func/SS 0.025282 ns; hold at FF 0.00736 ns; shift setup at SS 0.733145 ns
    PASS  ir       drop/VDD 1.8367 % (at most 2), 12.9 mV at g_dec_bank[3].u_ram.u_macro (222.62, 24.72)
                   drop/VSS 1.4524 % (at most 2), 10.2 mV at g_dec_bank[4].u_ram.u_macro (155.812, 83.04)
    PASS  goals    die_area_um2 84083 (at most 84100); bench_triples_per_kcycle 23272 (at least 23000)
    PASS  mutants  86.667 % (at least 85), 26 of 30 caught; 100 % (at least 70), 20 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 012
   * - top setup at SS, func (ps)
     - +123.9
     - +92.3
   * - top hold at FF / at SS (ps)
     - +7.1 / +22.2
     - +7.4 / +25.3
   * - top shift setup at SS (ps)
     - +687.7
     - +733.1
   * - top register skew, port skew, clock slew (ps)
     - 25.8, 11.6, 32.2
     - 27.4, 11.4, 29.3
   * - top IR drop, VDD / VSS
     - 1.89% / 1.34%
     - 1.84% / 1.45%
   * - top cells placed and routed, utilization, SLVT
     - 34,428, 74.4%, 3.7%
     - 30,975, 74.1%, 2.5%
   * - top power at TT
     - 309.0 mW
     - 307.2 mW
   * - clk insertion at SS / TT / FF (ps)
     - 358.7 / 260.6 / 204.9
     - 351.3 / 256.1 / 202.2
   * - tile setup at SS, hold at FF / SS (ps)
     - +34.8, +7.6 / +20.0
     - +34.8, +7.6 / +20.0
   * - flat setup / hold, worst of all classes (ps)
     - +27.5 / +7.3 at FF, +20.8 at SS
     - +27.5 / +7.6 at FF, +20.8 at SS
   * - flat skew over 41,629 registers, SS / FF (ps)
     - 26.5 / 31.5
     - 33.8 / 23.2

The top's worst setup path is again inside the adaptation engine, with
31.6 ps less than in run 009 and 92.3 ps to spare. Its worst hold, at FF, is
7.4 ps, above the 5 ps that the closure keeps. The flat check's classes (``build/checks/flat-timing/classes.txt``)::

    class                         setup        hold       setup        hold       (func SS, func FF)
    tile_to_tile.west.up      486.3 (0)   141.2 (0)   741.1 (0)    53.3 (0)
    tile_to_tile.west.down    586.8 (0)   139.3 (0)   781.3 (0)    61.1 (0)
    tile_to_tile.east.up      486.3 (0)   141.5 (0)   741.1 (0)    53.6 (0)
    tile_to_tile.east.down    587.1 (0)   139.3 (0)   781.5 (0)    61.1 (0)
    strip_to_tile.row0        352.3 (0)   129.0 (0)   663.9 (0)    48.9 (0)
    tile_to_strip.row0        592.0 (0)    75.9 (0)   777.2 (0)    40.0 (0)
    inside_tile                27.5 (0)    20.8 (0)   475.2 (0) 8.0 (31336)
    inside_strip               81.8 (0)    25.2 (0)   455.4 (0)  7.6 (2777)
    port_to_strip             227.3 (0)    28.2 (0)   406.5 (0)    11.5 (3)
    strip_to_port             114.9 (0)    80.0 (0)   307.1 (0)    30.1 (0)

Every class meets setup and hold at both corners, and the shorter row
channels left the crossings' hold at FF at 53 ps or more. The other own
checks passed: scan shift through the 8 tile chains and the 10 top chains
(42,160 flops), the four-state reset check, SLVT share, both floorplan checks
(row channels 4.59 um, north channel 4.59 um, 336 ties below tiles) and the
routed top check (0 signal shapes over tiles, 2,382 of 2,382 crossings
straight).

Power at TT, 307.2 mW, is the eight tiles at 10.39 mW each (83.2 mW), the 24
SRAMs at 3 mW (72.0 mW) and their Liberty models (132.8 mW), and the top's own
cells (19.3 mW: registers 7.4, logic and buffers 8.4, clock tree and gates
3.4), on the bench run ``workload``.

Pictures
--------

``make run-pictures RUN=012`` drew the pictures in ``012/``: ``top.png``,
``strip.png``, ``top_congestion.png`` (the stage's last global route, with no
edge over capacity), ``top_clock.png``, ``tile_density.png`` and
``tile_clock.png``. The tile's pictures are those of run 009's layout, which is
unchanged.

Not run or not met
------------------

* Antennas: the kit has no antenna rules, so sign-off's check is not
  applicable at either level.
* The flow's global route and the congestion picture use the router's
  adjusted capacity. The router's own figure for the tightest area still puts
  1.2% of the die over what detailed routing can fill, and detailed routing
  closed it with 0 violations.
