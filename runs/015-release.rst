015: release 1.2 from a clean clone
===================================

Commit 74b218a, cloned afresh into a folder of its own beside the project,
with build/ a link to an empty folder outside the clone. ``make signoff
NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` rebuilt both levels of
release 1.1 from the RTL (synthesis, layout, views), built the copy of ECO 1,
its synthesis and the ECO on the rebuilt top, signed off eq_tile, belitung_eq
and belitung_eq_eco1 with the release bars, and ran every own check on both
tops, in 66 minutes 45 seconds. ``make handoff-eco RUN=015`` then wrote release 1.2's package,
and ``make handoff-eco-release-compare`` held it against release 1.1's
manifest. The clone stayed clean throughout.

Verdicts
--------

::

    SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS belitung_eq: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS belitung_eq_eco1: 32 passed; not applicable: antenna, faults
    own checks on release 1.1's top and on the ECO's top, each:
    flat timing: PASS
    flat skew: PASS
    scan shift: PASS        (tile, 8 chains)
    scan shift: PASS        (top, 10 chains; 42,160 flops, and 42,162 on the ECO's top)
    x check: PASS           (118 signals on release 1.1, 122 on the ECO's copy)
    SLVT 3.4% (tile), 2.5% (both tops) against 32%: ok
    floorplan check: PASS (0 faults)
    top floorplan check: PASS (0 faults)
    routed top check: PASS (0 signal shapes over tiles, 0 of 2382 crossings not joined)

The ``lock`` check ran in this clone, whose folder has the locked limits
beside it, and passed at all three. The ``record`` check passed at all three,
so every main figure lies within 2% of those that runs 012 and 014 recorded.

Same layouts
------------

Release 1.1's layouts were rebuilt byte for byte: the final netlists and SPEF
of both levels have the SHA-256 that release 1.1's manifest (run 013) lists,
and the final DEF of both levels, the top's abstract and timing models, the
copy's synthesis and the ECO's final DEF, netlist and SPEF equal those of the
work tree's build (run 014). The figures are therefore runs 012's and 014's
(README, Targets and results).

Manifest compared with release 1.1
----------------------------------

``make handoff-eco-release-compare`` exits 1 with 25 differences against
release 1.1's manifest, all expected:

.. list-table::
   :header-rows: 1

   * - Files
     - Cause
   * - ``belitung_eq/belitung_eq.gds``, ``.v``, ``_physical.v``, ``.spef``
     - the ECO's top: 13 more cells and their wires
   * - ``views/belitung_eq_ss.lib``, ``_ff.lib``, ``_tt.lib``
     - the ECO's timing models (the abstract is unchanged)
   * - ``scan/belitung_eq.csv``, ``belitung_eq_flat.csv``, ``chains.csv``,
       ``checks/scan-shift-top.json``
     - chain 8 is two flops longer (4,905)
   * - ``checks/flat-timing.json`` and its results, ``checks/skew.json`` and
       its results, ``signoff/checks.txt``
     - the own checks on the ECO's top (shift setup +696.4 ps in place of
       +727.2 ps, 41,631 registers in place of 41,629)
   * - ``checks/x-check.json``
     - four more watched signals on the copy's RTL
   * - ``signoff/belitung_eq.report.json``, ``belitung_eq.txt``,
       ``eq_tile.report.json``
     - the ECO's sign-off in place of release 1.1's top, and a new run of the
       tile's (same GDS content)
   * - ``eq_tile/eq_tile.gds``
     - the dates that the GDS writer stamps, as in run 013

handoff/eco1/ keeps the readable part of this package with its manifest
(run 015, commit 74b218a, clean).
