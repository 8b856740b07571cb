011: why the top's global route keeps a few tracks of overflow
===============================================================

Commit 5a9eb6c, the release 1.0 layout settings. The whole build was first
redone from an empty build folder on a new machine: both levels' routed
netlists and SPEF came out byte for byte those of the release manifest
(run 010), and the top's global route again ended with 6 tracks of overflow at
the first route and 4 at the last. The variants below were then laid out from
the floorplan through the global-route stage (two of them to GDS) on scratch
copies of the flow. None of them changed a committed file, and only the two
laid out to GDS went through one sign-off check, the static drop. The release
layout of run 009 stands.

What holds the overflow
-----------------------

The congestion map of run 009 shows M6 full over the four inner SRAM pairs
and the channels between them about half used. Over an SRAM, M1 to M4 are the
macro's, M5 and M7 run north-south, and M6 is the only layer that can carry a
net across. To see how much crossing the design asks for, the placed top was
routed with no capacity limit and the M6 wires over the middle of each SRAM
pair were counted. That is the demand with no detours:

.. list-table:: M6 wires across the middle of an SRAM pair, routed without a capacity limit
   :header-rows: 1

   * - Layout
     - Pair (x of its middle)
     - Lower row
     - Upper row
     - M6 capacity of one row
   * - release (run 009)
     - F3 and F4 (76.5 um)
     - 504
     - 617
     - about 390
   * - release (run 009)
     - F1 and F2 (38.9 um)
     - 463
     - 506
     - about 390
   * - SRAM-owned M6 with the tile-row channels (below)
     - F4 and F5 (95.3 um)
     - 470
     - 542
     - about 450
   * - release grid with the tile-row channels (last line below)
     - F3 and F4 (76.5 um)
     - 414
     - 492
     - about 390

The capacity is that of M6 over a 33.6 um SRAM (525 tracks), less the tracks
under the supply pairs and the 10% that global routing holds back. The
crossing demand is 1.2 to 1.6 times what M6 can carry in the release layout,
so the router fills M6 over the pairs to the limit and detours the rest. Once
it is there, its passes stop moving anything: on one variant's placed top,
routed without timing, 30, 100 and 300 passes all ended after the same 24
rounds with the same 6 edges (run 009 found the same with 100 passes on the
release settings). The last edges are single
tracks where a supply strap row meets an SRAM's pin edge or where the SRAM
rows' gap meets it, and they move from pair to pair with any change.

Variants
--------

Each line adds to the one above it unless it says otherwise. Overflow is in
tracks against the adjusted capacity: at the stage's first route, and at its
last route after the repairs. The first-pass figures are the router's
overflow before its rip-up passes, which follow the real pressure more
smoothly than the end result does. The last column is the router's own
figure for the share of the die where its routes ask more than detailed
routing can fill.

.. list-table::
   :header-rows: 1

   * - Variant
     - First pass: tracks / edges short
     - First route
     - Last route
     - Die over 100%
   * - release settings (run 009)
     - 32,486 / 13,169
     - 6
     - 4
     - 3.8%
   * - delay cells (HB*) free for hold repair, alone
     - 31,535 / 12,435
     - 16
     - 12
     - 3.8%
   * - upper SRAM row alone moved by half a pair pitch
     - not read
     - 43
     - 41
     - 2.2%
   * - whole SRAM array moved by half a pair pitch, so that a pin channel
       stands over the middle of the ADC bus
     - 28,285 / 12,638
     - 9
     - 2
     - 3.5%
   * - and the SRAMs carry four M6 pairs of their own about their centre in
       place of the core grid's eight
     - 19,531 / 7,534
     - 7
     - 8
     - 2.8%
   * - and delay cells free
     - 19,552 / 7,648
     - 7
     - 11
     - 2.8%
   * - region for the adaptation engine east of the feeder columns
     - 64,920 / 23,009
     - 4,625
     - 4,428
     - 7.4%
   * - instead, each SRAM's own logic held in its half of the pin channel
     - 123,803 / 25,208
     - 515
     - 496
     - 5.4%
   * - instead, pin band 4.32, SRAM gap 9.72, lane band 4.32 um (from 8.10,
       2.16 and 8.10)
     - 16,304 / 3,804
     - 3
     - 2
     - 2.1%
   * - and SRAM M6 straps of 0.16 um
     - 16,350 / 3,419
     - 3
     - 3
     - 2.1%
   * - and those straps kept 1.5 um off the pin edges
     - 15,400 / 3,058
     - 5
     - 5
     - 2.1%
   * - with the M6 reserve at 5% in place of 10%
     - identical
     - 5
     - 5
     - 2.1%
   * - instead, two SRAM M6 pairs of 0.288 um
     - 15,174 / 3,252
     - 3
     - 3
     - 2.0%
   * - and the channels between tile rows 6.75 um in place of 8.91, the
       10.8 um gained given to the strip: pin band 6.48, SRAM gap 16.08, lane
       band 8.64 um, die unchanged
     - 10,983 / 2,993
     - 1
     - 1
     - 2.5%
   * - with the release supply grid again (no SRAM M6 of their own), delay
       cells, tile-row channels 6.75 um, pin band 6.48, SRAM gap 16.08, lane
       band 8.64 um, the SRAM array where it is in the release
     - 18,624 / 5,559
     - 3
     - 2
     - 1.8%
   * - the same with the array moved by half a pair pitch
     - 25,343 / 10,433
     - 9
     - 10
     - 3.2%
   * - unmoved, release pin and lane bands, SRAM gap 13.92 um
     - 19,124 / 5,214
     - 4
     - 4
     - 1.8%
   * - unmoved, pin band 6.48, SRAM gap 18.24, lane band 6.48 um
     - 12,029 / 4,565
     - 2
     - 1
     - 1.6%

Other tries gave what the table's neighbours gave. With SRAM-owned M6, the
shifted array, delay cells and the tile-row channels at 6.75 um, the pin, gap
and lane bands were also set to 8.10, 13.92 and 8.10 um (3 and 5), 6.48,
13.92 and 10.8 um (4 and 4), 4.32, 22.56 and 4.32 um (4 and 8), 6.48, 18.24
and 6.48 um (2 and 2) and 4.32, 18.24 and 8.64 um (4 and 3). On the 1-and-1
variant, four SRAM M6 pairs gave 2 and 3, the straps kept 1.5 um off the pin
edges 2 and 3, and the pair set in the pin-free rows beside the SRAM's
read-address pins 1 and 1 (the edge then in the gcell row that the strap
shares with the next pin). Without the tile-row channels, a 14 um gap with
2.16 um pin and lane bands gave 3 and 4, and two 0.16 um SRAM pairs 7 and 19.
Routed without timing, SRAM pin edges set at a fixed share of a gcell gave 9,
8 and 4 for three shares (on the placed top of the fifth line), and the M6
reserve at 0 over the SRAMs alone (on the placed release top), which the router applies by cutting the region's
capacity, took M6 resources from 655,161 to 644,633 and overflow to 3,426.
Reserves lowered only where overflow stands were not tried as a fix, since
the edges already have free real tracks: a reserve of 0 would meet the target
by definition and show nothing. A reserve of 5% on M6 changed no edge's
capacity, because a 0.57 um gcell edge holds 8 or 9 tracks and either reserve
takes one of them.

The SRAM-owned M6 variant with the tile-row channels (1 and 1), laid out to
GDS, routed with 0 router violations, setup +111.6 ps and hold +6.9 ps at the
flow's own extraction, and 1 track of overflow at both routes, where a supply
strap row of SRAM F12 meets its pin edge (x = 87.2, y = 73.0 um). Its cells
came to 1,330 hold buffers at the tree stage and 2,155 at global route,
against 2,406 and 2,153 in the release layout.
Sign-off's static drop check on it failed::

   fail drop/VDD: 3.9874 % (at most 2), 27.9 mV at g_feed_bank[3].u_ram.u_macro (61.852, 25.584)
   fail drop/VSS: 3.8244 % (at most 2), 26.8 mV at g_dec_bank[4].u_ram.u_macro (166.244, 72.24)

The release layout drops 1.89% and 1.34% (run 009). The worst points are SRAM
centres, where the drop analysis feeds each SRAM's current: with two M6 pairs
in place of eight, the current from the M7 straps reaches the SRAM's M5 straps
through a quarter of the vias and M6. So the M6 over the SRAMs that the
crossing nets need also carries the SRAMs' supply, and the M6 straps can't be
thinned there without failing the drop limit.

The last line of the table, laid out to GDS, routed with 0 router violations,
setup +77.3 ps and hold +7.1 ps at the flow's own extraction, and 2 tracks of
overflow at the first route and 1 at the last. Its static drop passed at the
very edge of the limit::

   pass drop/VDD: 1.9999 % (at most 2), 14 mV at g_dec_bank[3].u_ram.u_macro (222.62, 22.56)
   pass drop/VSS: 1.327 % (at most 2), 9.29 mV at g_dec_bank[4].u_ram.u_macro (155.812, 74.4)

Conclusions
-----------

Zero overflow was not reached. The levers that work on the cause are the ones
that move crossing traffic off the SRAM rows. The strongest is a wide routing
band between the two SRAM rows, made from the tile-row channels, which hold
only ties, clock and scan enable buffers and straight crossings: with the
release supply grid it takes the first pass's overflow from 32,486 to 12,029
tracks and the die's share over capacity from 3.8% to 1.6%, and the router
ends with 2 tracks and then 1. SRAM-owned M6 straps free more of M6 over the
SRAMs but double the static drop, because that M6 also carries the SRAMs'
supply. The half-pitch shift of the array helped with them and made the
release-grid variant worse (9 and 10 against 3 and 2).
Regions for the engine or the SRAM logic make the overflow far worse.

In every variant the crossing demand over the busiest SRAM pair stays at or
above M6's capacity there, and the router stops with one to three single
tracks that move with any change. A route with no overflow needs that demand
well under the capacity, which this floorplan can't give within the locked
outline. It needs either an SRAM array that leaves a full-stack routing band
wherever the lanes cross (a taller strip, outside the locked die area), or a
lane and feeder interface whose cross-array wiring falls by a third (an RTL
change to the read select and the regrouping). The widened SRAM gap carries
over to either, but at the same outline it leaves no margin on the static
drop (1.9999% against 2%), so it was not taken into the released layout.

Not run: sign-off of any variant apart from the static drop of the two laid
out to GDS (above), and the flat timing, skew and scan checks of the variants.

Run 012 took the tile-row channels further, to 4.59 um, which gives the gap
between the SRAM rows 24.72 um with the release grid and bands. Its first
global route ends with no overflow, and a full route after the repairs clears
what the incremental updates leave.
