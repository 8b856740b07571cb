008: whole sign-off on the landed flow, the top's hand-off views, and the flat setup gap
========================================================================================

Commit b9b3548. The layout is that of run 006 (the same RTL, constraints and
layout scripts; every stage was judged unchanged and none was redone). This run
did three things.

Continuous integration
----------------------

The continuous integration run on commit 725e443 failed at the tile's
equivalence step: it reused a build folder left by a checkout at another path,
judged synthesis unchanged by the content of its inputs, and then looked for
the synthesis copy of the sources under its own path, where there was none.
The copy is now laid out by the path inside the checkout, the equivalence step
takes it again from the checkout where an older build folder lacks it (seen to
work on this build folder, whose copy had the old layout), and the flow's home
has a default. ``.ci/run`` from a fresh clone at another path, with an empty
environment apart from ``PATH``, on the same reused build folder: exit 0 in
12 minutes 32 seconds (synthesis and placement of the tile redone).

The top's hand-off views
------------------------

``make top-views`` wrote the top's abstract and its timing models at SS, FF and
TT, each in a session with one corner loaded, on the tile's model of the same
corner and without driving cells. The abstract is 228.312 x 368.280 um with 688
pins, the two supplies included. Each model keeps its own clock-to-output delay (``fec_valid``, first
entry of its table: 558 ps at SS, 389 ps at TT, 295 ps at FF).

.. list-table::
   :header-rows: 1

   * - Corner
     - mean ``clk`` arrival at the top's registers (ps)
     - range (ps)
     - setup / hold slack in that session (ps)
   * - SS
     - 349.5
     - 328.6 to 387.3
     - +41.1 / +22.8
   * - TT
     - 251.5
     - 234.6 to 277.8
     - +200.8 / +13.3
   * - FF
     - 196.2
     - 181.5 to 216.6
     - +271.3 / +7.1

Whole sign-off
--------------

``make signoff`` (8 threads): both levels in full, tile first, then the
project's own checks. Both gave SIGNOFF PASS::

    SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS belitung_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Extracts of the top's report::

    PASS  slack    setup/func/SS 0.055918 ns, u_feeder.first_word_q[1] to g_feed_bank[15]/wdata_in[26]
                   hold at FF 0.006823 ns; shift setup at SS 0.670308 ns
    PASS  ir       1.8699 % (at most 2), 13.1 mV at g_dec_bank[3].u_ram.u_macro (222.62, 24.72)
                   1.3221 % (at most 2), 9.25 mV at g_feed_bank[8].u_ram.u_macro (5.476, 64.08)
    PASS  levels   build/signoff/eq_tile/report.json says PASS
    PASS  mutants  86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
                   100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    PASS  drc      ran 258 rules; 0 wires, vias or pins of the database are missing from the GDS

Extracts of the tile's report::

    PASS  slack    setup/func/SS 0.03484 ns, u_ffe.product[0][46] to u_ffe.equalized[49]
                   hold at FF 0.007611 ns
    PASS  mutants  96.667 % (at least 85), 29 of 30 caught (6 others proved equivalent)
                   70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

Every figure equals run 006's: tile setup +34.8 ps, hold +7.6 ps, register
skew 10.5 ps, port skew 3.4 ps, clock slew 26.9 ps, IR 0.29%, 10.39 mW,
23,429 cells, 62.6%; top setup +55.9 ps, hold +6.8 ps, shift setup +670.3 ps,
register skew 50.1 ps, port skew 26.3 ps, clock slew 41.7 ps, 313 mW,
48,586 cells, 76.0%, coverage 100% of lines and branches at both levels. The
top's control mutants are 20 of 20, as in run 007. The own checks passed as in
run 006: flat ``func`` +27.5 ps setup at SS and +7.1 ps hold at FF, ``shift``
+664.3 / +7.1 ps; skew of ``clk`` over 41,629 registers 57.3 ps at SS and
38.7 ps at FF; scan shift of 8 tile chains (573 and 574 flops) and 10 top
chains (4,588 and 4,592 flops); four-state reset check; SLVT 3.4% and 7.8%;
both floorplan checks.

The flat setup gap
------------------

Flat setup (+27.5 ps, at ``u_tile_0/u_ffe.equalized[49]``) lies 7 ps below the
tile's sign-off (+34.8 ps). The tile alone was timed with the flat check's
timer, the tile's functional constraints and propagated clocks at SS, once
with the flow's parasitics of the routed tile and once with the SS parasitics
that sign-off extracted:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - worst setup slack (ps)
     - at ``u_ffe.equalized[49]`` (ps)
   * - the flow's (which the flat check reads for every copy)
     - +27.5
     - +27.5
   * - sign-off's own extraction
     - +34.5 (``u_ffe.product[1][152]``)
     - +34.8

So the gap comes from the two extractions, not from the top's clock or the
hierarchy: in the flat run the common clock path through the top's tree is
removed whole by reconvergence pessimism removal (51.4 ps on 51.3 ps of
early/late difference), and the tile's path is the same to the tenth of a
picosecond as when the tile is timed alone. The flat check reads the more
pessimistic parasitics.
