009: the top's global route, the cells it gained, and closure checks
====================================================================

Commit 192919b, with the layout settings of commit 0f85f15. The tile's RTL, constraints and layout are those of run 006;
its whole layout was rebuilt by this run and came out byte for byte the same
(DEF, netlist, abstract and timing models). The top was laid out again from the
floorplan with the changes below, then both levels went through the whole
sign-off with ``--record`` and every own check.

Global route of the top
-----------------------

Run 006 ended the top's first global route with 6,206 tracks of overflow on
5,223 gcell edges against the adjusted capacity, and the last route of the
stage (after the repairs) with 6,000 on 5,008. The congestion map put all of
it in the strip between x = 60 and 100 um, almost all horizontal: the
ADC pin band, the gap between the two SRAM rows, M6 over the back-to-back
SRAMs in the middle of the array, and the lane band under the tiles. The nets
in the hot edges, traced back through their buffers to the registers that
drive them, were the feeder's regrouping (input registers to the word
multiplexers, 23%), the lane interface (16%), the control block (11%) and the
decision lanes into the collector.

Three causes were found, each beside the regrouping itself:

* The placer packed the strip's logic at 55% under the middle of the ADC bus
  (45 to 65% between x = 45 and 115 um), while the pin band west of x = 40 um
  and east of x = 115 um stood nearly empty.
* Timing-driven placement kept 9,746 buffers that it had put in at half
  spread, against wires that then shrank. They doubled the placer's wire
  estimate at that step and stayed in the strip.
* The router's repair buffered against crosstalk, which no limit asks for:
  6,807 nets into or over blocks got 9,067 buffers at global route.

The fixes, in the order they were judged at global route (4 to 5 minutes a
try, from the floorplan):

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow, first route (tracks)
   * - run 006 settings
     - 6,206
   * - each layer keeps back a share that falls with height: 0.25 on M2 and
       M3 for pin access, 0.15 on M4 and M5, 0.10 on M6 and M7 (run 006
       placement)
     - 269
   * - and timing-driven placement keeps no buffers of its own
     - 661
   * - and no buffers against crosstalk
     - 1,797
   * - and placement density 0.45, then 0.40
     - 185, then 134
   * - and a routability target of 0.85, 0.75, 0.70, then 0.65 of capacity
     - 113, 15, 10, then 6

The crosstalk change raised the overflow at first, since without those buffers
the placer packed the strip tighter, and the density and routability target
then took it down. The target of 0.65 leaves a third of the capacity for the
4,600 hold buffers, 2,200 timing buffers and 440 clock buffers that come after
placement.

These were tried and left out, each judged at global route on the settings of
its time: the pin band 2.16 um deeper with the SRAM rows closer (1,528 against
1,797 at density 0.55, but 349 and 394 against 134 and 192 at 0.40); a site of
padding on every feeder cell (1,020 against 113); the ADC input registers fixed
above their pins (216 against 113); 2.16 um of placement blockage in front of
every SRAM pin edge (22 against 6); two M6 supply pairs of the SRAMs' own in
place of the core grid's eight over each SRAM (12 against 6); no capacity
reserve on M4 at the SRAM pin edges (31 against 6); row halos of 1.62 um
around the macros, which empty the gap between the SRAM rows (20 against 6);
100 congestion passes in place of 30 (no change).

.. list-table:: Overflow by layer, congestion table of the first route
   :header-rows: 1

   * - Layer
     - Run 006 (tracks)
     - Run 009 (tracks)
   * - M2
     - 1,235
     - 2
   * - M3
     - 11
     - 1
   * - M4
     - 1,596
     - 1
   * - M5
     - 17
     - 0
   * - M6
     - 3,289
     - 2
   * - M7
     - 19
     - 0
   * - Total (first route / last route of the stage)
     - 6,206 / 6,000
     - 6 / 4

The 6 tracks left are one track on each of six gcell edges, where the gcell
straddles an SRAM's pin edge or the gap between the SRAM rows and M6 is the
only horizontal layer over the macro. The last route of the stage, after the
hold and setup repairs, leaves one track on each of four edges. Every one of
them has free real tracks, and detailed routing ended with 0 violations. The
target of the closure, zero overflow against the adjusted capacity, is not met.
The map (``009/top_congestion.png``) shows M6 over the SRAM walls of the inner
pairs near full, and the tries above that gave M6 or the pin edges more room
all moved single tracks elsewhere.

::

    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

Crossings as plain wires
------------------------

The new check of the routed top found 660 of the 2,382 crossings between tile
rows not joined by one straight wire in run 006: 405 changed layer to pass the
top's M5 supply straps in the row channels, and 255 carried repair buffers. The
grid now takes its M5 straps and their via stacks out of a row channel wherever
they would stand on a tile pin's track (96 straps stay in the three row
channels, between the pin groups, to feed the ties and clock buffers there),
and every crossing net is marked so that no repair buffers it. All 2,382
crossings are now one straight M5 wire from pin to pin::

    note: 2382 crossings found, 2382 joined pin to pin at zero offset by a straight wire
    routed top check: PASS (0 signal shapes over tiles, 0 of 2382 crossings not joined)

Where the cells come from
-------------------------

``make -f tools/flow.mk LEVEL=... census`` counts the cells of each stage's
database by the name that each step gives its new cells. Physical cells (tap,
filler, decap) and macros are left out of the totals.

.. list-table:: Top, run 006 and run 009
   :header-rows: 1

   * - Kind and step
     - Run 006
     - Run 009
   * - logic from synthesis, after the floorplan's ties
     - 22,632
     - 22,632
   * - tie cells (unused tile inputs, SRAM controls)
     - 2,468
     - 2,468
   * - port buffers, at placement
     - 647
     - 676
   * - timing-driven placement's buffers
     - 9,746
     - 0
   * - slew, load and wire-length buffers, placement to global route
     - 8,095
     - 1,445
   * - setup buffers after placement, net of those removed
     - 62
     - 2,193
   * - rebuilt logic and clones, net of removed logic
     - 316 and -277
     - 183 and -179
   * - clock tree buffers and gates
     - 403
     - 444
   * - hold buffers, clock tree and global route
     - 4,489
     - 4,566
   * - placed and routed, without macros
     - 48,586
     - 34,428

The placement's own buffers and the crosstalk buffers were the cause that lay in
a setting, and both are gone. What the top adds now is hold buffers (4,566 in
2,174 chains, of which 792 end at register data inputs, 546 at scan inputs and
most of the rest in the logic in front of registers), setup buffers on the long
wires of the strip (2,193) and slew buffers (1,445). The tile's census is unchanged (run 006 layout):

.. list-table:: Tile
   :header-rows: 1

   * - Kind and step
     - Cells
   * - logic from synthesis
     - 18,782
   * - port buffers, at placement
     - 901
   * - timing-driven placement's buffers
     - 716
   * - clock tree
     - 194
   * - hold buffers (2,190 at the clock tree, 301 at global route, 376 in the
       ECO)
     - 2,867
   * - logic removed by repair
     - -24
   * - placed and routed
     - 23,429

In the tile, hold buffers are most of the growth: 2,867 in 2,517 chains, of
which 1,316 end at scan inputs, 961 at data inputs and 234 at output ports.

Sign-off and own checks
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` (8 threads, 40 minutes): both levels in
full, then every own check. Both gave SIGNOFF PASS, the die-area goal and the
kept hand-off views included, and the figures were recorded in
runs/signoff.csv::

    SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record
    SIGNOFF PASS belitung_eq: 30 passed; not applicable: frozen, antenna, faults, record

Extracts of the top's report::

    PASS  slack    setup/func/SS 0.12391 ns, u_control.u_engine.next_release[1] to u_control.u_engine.cand_taps[0]
                   hold/func/SS 0.022228 ns, adc_data[323] to u_feeder.input_triples[323]
                   hold at FF 0.007076 ns; shift setup at SS 0.687663 ns
    PASS  ir       drop/VDD 1.894 % (at most 2), 13.3 mV at g_dec_bank[3].u_ram.u_macro (222.62, 24.72)
                   drop/VSS 1.3414 % (at most 2), 9.39 mV at g_feed_bank[8].u_ram.u_macro (5.476, 64.08)
    PASS  goals    die_area_um2 84083 (at most 84100); bench_triples_per_kcycle 23272 (at least 23000)
    PASS  rebuilt  handoff/views/belitung_eq.lef equals build/handoff/views/belitung_eq.lef
    PASS  mutants  86.667 % (at least 85), 26 of 30 caught; 100 % (at least 70), 20 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 and 008
     - Run 009
   * - top setup at SS, func (ps)
     - +55.9
     - +123.9
   * - top hold at FF / at SS (ps)
     - +6.8 / not given
     - +7.1 / +22.2
   * - top shift setup at SS (ps)
     - +670.3
     - +687.7
   * - top register skew, port skew, clock slew (ps)
     - 50.1, 26.3, 41.7
     - 25.8, 11.6, 32.2
   * - top IR drop, VDD / VSS
     - 1.87% / 1.32%
     - 1.89% / 1.34%
   * - top cells placed and routed, utilization, SLVT
     - 48,586, 76.0%, 7.8%
     - 34,428, 74.4%, 3.7%
   * - top power at TT
     - 313.0 mW
     - 309.0 mW
   * - tile setup at SS, hold at FF / SS (ps)
     - +34.8, +7.6 / not given
     - +34.8, +7.6 / +20.0
   * - flat setup / hold, worst of all classes, SS and FF (ps)
     - +27.5 at SS / +7.1 at FF
     - +27.5 / +7.3 (hold at SS +20.8)
   * - flat skew over 41,629 registers, SS / FF (ps)
     - 57.3 / 38.7
     - 26.5 / 31.5

The flat check now times setup and hold at SS and at FF in both modes and
splits the paths into classes (``build/checks/flat-timing/classes.txt``)::

    class                         setup        hold       setup        hold       (func SS, func FF)
    tile_to_tile.west.up      481.3 (0)   152.4 (0)   732.4 (0)    59.5 (0)
    tile_to_tile.west.down    592.1 (0)   139.0 (0)   785.0 (0)    54.8 (0)
    tile_to_tile.east.up      481.4 (0)   152.4 (0)   732.4 (0)    59.1 (0)
    tile_to_tile.east.down    592.1 (0)   139.1 (0)   784.6 (0)    54.8 (0)
    strip_to_tile.row0        234.6 (0)   114.8 (0)   643.5 (0)    33.1 (0)
    tile_to_strip.row0        372.4 (0)    90.7 (0)   679.2 (0)    54.6 (0)
    inside_tile                27.5 (0)    20.8 (0)   475.2 (0) 8.0 (31340)
    inside_strip              117.3 (0)    24.5 (0)   454.6 (0)  7.3 (2554)
    port_to_strip             197.0 (0)    23.9 (0)   365.5 (0)    19.9 (1)
    strip_to_port             147.6 (0)    62.9 (0)   334.4 (0)   12.9 (46)

The figure in brackets is the number of endpoints under 20 ps. The shift mode
gives the same hold and more setup slack in every class. Every class meets
setup and hold at both corners. Only hold at FF inside a tile and inside the
strip, and at a few ports, lies under 20 ps, so the thin hold margin is that
of each level's own registers, not of the crossings, whose hold is 33 ps or
more at FF.

The other own checks passed: scan shift through the 8 tile chains and the 10
top chains (42,160 flops), the four-state reset check, SLVT share (tile 3.4%,
top 3.7%), both floorplan checks and the routed top check.

Power at TT, 309.0 mW, is made of the eight tiles at their own sign-off's
10.39 mW each (83.2 mW), the 24 SRAMs at the specification's 3 mW each
(72.0 mW), the SRAMs' Liberty models (132.8 mW, counted by sign-off on top of
the 3 mW) and the top's own cells (21.1 mW: registers 7.5, logic 5.7, clock
tree and gates 3.4, repair, hold and port buffers 4.5). The activity is that of
the bench run ``workload`` (6,960 ns at full rate with adaptation on). Taken as
309.0 less the tiles and the 3 mW estimates, the top's own logic would seem to
draw 154 mW, or 4.5 uW a cell against the tile's 0.44. Almost all of that is
the SRAM models. The top's own cells draw 0.61 uW a cell. The difference to the
tile lies in the data and the wires: the 432 ADC input registers and the
feeder take new data in every cycle of the workload, and the strip's logic and
repair buffers drive long wires across the strip (switching power 4.3 and
2.4 mW, against internal power of 1.4 and 0.3 mW).

Pictures
--------

``make run-pictures RUN=009`` drew the pictures in ``009/`` from the routed
databases: ``top.png`` (the routed top, tiles and SRAMs named),
``strip.png`` (the strip with placement and routing), ``top_congestion.png``
(the share of capacity that the last global route of the stage used, per
gcell), ``top_clock.png`` (the top's ``clk`` and ``cfg_clk`` trees and the
tiles' clock pins), ``tile_density.png`` (the tile's placement density) and
``tile_clock.png`` (the tile's tree). The congestion map takes the router's
guides for usage and the router's report for capacity where an edge is over,
and estimates capacity elsewhere from the tracks, blockages and the layer
shares above.

Not run or not met
------------------

* Zero global-route overflow at the top: not met, 6 tracks at the first route
  and 4 at the last (above).
* Antennas: the kit has no antenna rules, so sign-off's check is not
  applicable at either level.
