003: tile routed, views written, layout sign-off
================================================

The RTL of commit 3a22634 and the flow of commit fd681ca. The tile went from
placement through the clock tree, repair at both corners, global and detailed
routing, the ECO stage, GDS and its hand-off views. Timing is one corner a
session, with extracted parasitics after routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Worst hold at FF (ps)
     - Cells (no fill or tap)
     - Utilization
     - SLVT
   * - placed, ideal clock
     - +26.0 / 0
     - +3.1
     - 20,383
     - 58%
     - 3.8%
   * - clock tree and repair
     - +24.4 / 0
     - +3.2
     - 22,752
     - 62%
     - 3.5%
   * - global route
     - +19.2 / 0
     - +3.3
     - 23,053
     - 62%
     - 3.5%
   * - detailed route and fill
     - +27.5 / 0
     - +1.3
     - 23,053
     - 62%
     - 3.5%
   * - ECO, final
     - +27.5 / 0
     - +4.5
     - 23,429
     - 63%
     - 3.4%

Global routing had no overflow. Detailed routing reached 0 violations at its
fifth iteration, and so did the ECO's reroute. The tree has 175 buffers in 5
levels, clock slew 27 ps, and registers 8.7 ps apart at SS. The first hold
repair at a 15 ps margin took 4,163 buffers, so the margin was lowered to
6 ps, which took about 2,270, and the ECO stage adds about 100 more.

The first layout sign-off failed the rtl check on 24 registers of the error
and packing unit, because synthesis named the bits of unpacked arrays element
by element, the other way round from the sign-off's RTL reader. Synthesis now
names them by bit.

``signoff run signoff/eq_tile.toml --only timing,layout,decks,logic`` then gave
SIGNOFF PARTIAL with 20 checks passed and none failed::

    setup +34.8 ps at SS, hold +7.6 ps at FF (+20.0 ps at SS)
    register skew 10.5 ps, port skew 3.4 ps (limit 50), clock slew 26.9 ps
    IR drop 0.29% (limit 1%), power 10.39 mW, DRC 0, router 0, LVS clean, equiv and rtl pass

The mean clock arrival at the tile's registers, which the top's tree balances,
is 144.5 ps at SS and 88.1 ps at FF from the ``clk`` pin (168.0 ps and 97.6 ps
in the sign-off's own figure, which adds its driving cell).

Not judged in this run: the function group, which waited for the testbench,
and the project checks. 250 of the rtl check's 14,209 points, in the FFE
multipliers, rest on random runs rather than a proof. Hold at FF is thin,
because flat timing across the hierarchy is known to lose 4 to 6 ps inside a
block.
