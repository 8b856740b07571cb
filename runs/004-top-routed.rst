004: top placed, routed and checked flat
=========================================

The RTL of commit 3fa253f and the flow of commit 4d14e64, on the routed tile of
run 003 and its views. The top went from synthesis through floorplan, scan swap
and stitch, placement, the clock tree, repair at both corners, global and
detailed routing, the ECO stage and GDS. Timing is one corner a session, with
the tile's views at that corner, and extracted parasitics after routing.

.. image:: top_layout.png
   :alt: routed top, eight tiles in two columns over the SRAM strip

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Worst hold at FF (ps)
     - Cells (no fill or tap)
     - Utilization
     - SLVT
   * - placed, ideal clock
     - +52.9 / 0
     - -17.7
     - 42,339
     - 75%
     - 1.0%
   * - clock tree and repair
     - +36.3 / 0
     - +5.8
     - 39,146
     - 75%
     - 0.9%
   * - global route
     - +21.7 / 0
     - +7.7
     - 47,579
     - 76%
     - 6.1%
   * - detailed route, ECO, final
     - +4.3 / 0
     - +2.0
     - 47,579
     - 76%
     - 6.1%

Utilization counts the macros. Synthesis gave 23,116 cells with 5,452
registers, of which 32 are the macros, so the top's own logic is about 23,000
cells against the specification's estimate of 15,000. The feeder's regrouping
and the adaptation engine's correlation sums are most of the difference.

The die is 228.312 x 368.280 um (84,083 um\ :sup:`2`). The outline follows
from the tile of 108.0 x 58.05 um, which the tile's 56% starting utilization
gave, with column channels of 9.72 um, row channels of 8.91 um and a strip of
89.37 um.

The first sign-off of this layout stopped in every check that reads the routed
netlist, because the clock tree script gave each SRAM clock buffer the name of
the net that it drives. The buffers now have names of their own, and the stages
from the clock tree on were run again. Every figure above is from that second
run, and equals the first.

Global routing left an overflow of 5,001 tracks on 4,676 edges, against the
adjusted capacity, with no edge short of real tracks (M6 2,748, M4 1,332, M2
904). It lies in the strip between x = 60 and 100 um, where the feeder's
regrouping meets the ADC pins, and 1.3% of the die is above 100%. Detailed
routing reached 0 violations at its fifth iteration. This is a weakness of the
strip's placement that is not yet mended.

The project's own checks on the routed netlists of both levels, with each tile
copy's parasitics read by path (``make -f tools/checks.mk flat-timing skew
scan-shift x-check``)::

    func   ss  setup  +4.270 ps   u_control.u_engine.commit_block[30]
    func   ff  hold   +7.225 ps   u_feeder.input_triples[93] (scan input)
    shift  ss  setup  +637.9 ps,  shift ff hold +7.225 ps
    ss  clk      41629 registers  skew 39.6 ps (329.2 to 368.8 ps)
    ff  clk      41629 registers  skew 32.3 ps
    ss  cfg_clk    543 registers  skew 14.2 ps
    scan shift: tile 4590 flops, top 42160 flops on 10 chains: PASS
    x check: PASS

SLVT is 3.4% of the tile's cells and 6.1% of the top's, against 32%.

The flat hold figure is 5 ps better than the top's own FF report, which reads
the tile through its timing view.

Sign-off of this layout
-----------------------

The first whole sign-off of both levels ran on this layout. The tile's failed
only its gate-level bench, where the design's assertions fired on the random
start values of the netlist's registers before the first reset. The bench now
turns them on at the first core reset, and the tile's next sign-off passed.

The top's gave SIGNOFF FAIL with these checks failing::

    equiv, rtl   64 tile scan inputs differ (tied low in the RTL, on the chains in the layout)
    structure    cfg_wdata[31:24] unread
    crossings    598 crossings not listed
    ir           VDD 5.25% (at most 2), VSS 3.51%
    levels       the tile's report was FAIL

and slack (+8.9 ps setup, +6.8 ps hold), coverage, gatesim, mutants, DRC, LVS,
power (312 mW) and the rest passing. The fixes: the top's RTL now connects the
column chains through the tiles, which the floorplan fixes; the unread write
bits are allowed, since no field lies there; the crossings are listed with
their schemes; and the power grid was reworked (run 005).
