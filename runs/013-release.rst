013: release 1.1 from a clean clone
===================================

Commit 4cfce76, cloned afresh into a folder of its own beside the project,
with build/ a link to an empty folder outside the clone. ``make signoff
NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` rebuilt both levels from
the RTL (synthesis, layout, views), signed off each with its release bars, and
ran every own check, in 55 minutes 9 seconds. ``make handoff RUN=013`` then wrote the package,
and ``make handoff-compare`` held it against the manifest of run 012. The
clone stayed clean throughout.

Verdicts
--------

::

    SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS belitung_eq: 31 passed; not applicable: frozen, antenna, faults
    flat timing: PASS
    flat skew: PASS
    scan shift: PASS        (tile, 8 chains)
    scan shift: PASS        (top, 10 chains, 42,160 flops)
    x check: PASS
    eq_tile ... SLVT 3.4% against 32%: ok
    belitung_eq ... SLVT 2.5% against 32%: ok
    floorplan check: PASS (0 faults)
    top floorplan check: PASS (0 faults)
    routed top check: PASS (0 signal shapes over tiles, 0 of 2382 crossings not joined)

The ``lock`` check ran in this clone, whose folder has the locked limits
beside it, and passed at both levels. The ``record`` check passed at both
levels, so every main figure lies within 2% of those that run 012 recorded.

Same layout
-----------

The rebuilt layouts are those of run 012, byte for byte: the final DEF and
netlist of both levels, the top's SPEF, and the top's abstract and timing
models. The figures are therefore run 012's: tile setup +34.8 ps at SS and
hold +7.6 ps at FF, top +92.3 ps and +7.4 ps, flat +27.5 ps and +7.6 ps, skew
33.8 ps at SS, IR drop 1.84% at the top, 307.2 mW, and no global-route
overflow at the top's first or last route.

Manifest compared
-----------------

``make handoff-compare`` found 9 differences against run 012's manifest, and
exits 1 on them. Each is explained:

.. list-table::
   :header-rows: 1

   * - Files
     - Difference
     - Cause
   * - ``eq_tile/eq_tile.gds``, ``belitung_eq/belitung_eq.gds``
     - checksum
     - the dates that the GDS writer stamps; KLayout's layout comparison
       finds the content of both files identical
   * - ``checks/flat-timing.json``, ``checks/skew.json``,
       ``checks/x-check.json``
     - size or checksum
     - the run times and the clone's folder, which the check files record
   * - ``signoff/*.report.json``, ``signoff/*.txt``
     - size
     - the release bars, and the ``lock`` and ``record`` checks, which run
       only here

handoff/ now holds this run's manifest, at commit 4cfce76 with a clean tree.
