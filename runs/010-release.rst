010: release 1.0 from a clean clone
===================================

Commit c22ec2d, cloned afresh into a folder of its own, with build/ a link to an
empty folder outside the clone. ``make signoff NUM_CORES=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release`` rebuilt both levels from the RTL (synthesis, layout,
views), signed off each with its release bars, and ran every own check, in
41 minutes 27 seconds. ``make handoff RUN=010`` then wrote the package, and
``make handoff-compare`` held it against the manifest of run 009. The clone
stayed clean throughout (the feed-point file that the run writes came out
unchanged).

Verdicts
--------

::

    SIGNOFF PASS eq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS belitung_eq: 30 passed; not applicable: lock, frozen, antenna, faults
    flat timing: PASS
    flat skew: PASS
    scan shift: PASS        (tile, 8 chains)
    scan shift: PASS        (top, 10 chains, 42,160 flops)
    x check: PASS
    eq_tile ... SLVT 3.4% against 32%: ok
    belitung_eq ... SLVT 3.7% against 32%: ok
    floorplan check: PASS (0 faults)
    top floorplan check: PASS (0 faults)
    routed top check: PASS (0 signal shapes over tiles, 0 of 2382 crossings not joined)

The ``record`` check passed at both levels, so every main figure lies within
2% of those that run 009 recorded. The ``lock`` check had nothing to judge in
the clone, whose folder has no locked copy beside it; it passed in run 009 on
the same files.

Same layout
-----------

The rebuilt layouts are those of run 009, byte for byte: the final DEF and
netlist of both levels, the SPEF, the abstracts and the timing models. The
figures are therefore run 009's: tile setup +34.8 ps at SS and hold +7.6 ps at
FF, top +123.9 ps and +7.1 ps, flat +27.5 ps and +7.3 ps, skew 26.5 ps at SS,
IR drop 1.89% at the top, 309.0 mW.

Manifest compared
-----------------

``make handoff-compare`` found 15 differences against run 009's manifest, and
exits 1 on them. Each is explained:

.. list-table::
   :header-rows: 1

   * - Files
     - Difference
     - Cause
   * - ``eq_tile/eq_tile.gds``, ``belitung_eq/belitung_eq.gds``
     - checksum (1,232 and 2,216 bytes)
     - the dates of the library and of each cell that the GDS writer stamps.
       KLayout's layout comparison finds the content of both files identical
       (153 and 278 cells).
   * - ``signoff/*.report.json``, ``signoff/*.txt``
     - size
     - the release run's bars (``release run: yes``), ``record`` compared
       rather than written, ``lock`` not applicable in the clone, and the
       folders and times of the run
   * - ``checks/flat-timing.json``, ``checks/skew.json``, ``checks/x-check.json``
     - checksum
     - the run times and folders in the summaries; the figures are equal
   * - six files under ``checks/flat-timing/`` and ``checks/skew/``
     - in run 009's manifest only
     - results of the earlier form of the flat check (one file a side),
       left in the work build folder and taken into run 009's package; the
       clean build has none

Every netlist, SPEF, LEF, Liberty, SDC, the pin table and the scan files are
equal. handoff/ now keeps the release run's manifest (run 010, commit c22ec2d,
clean tree) and its sign-off excerpts.

Not run
-------

* Antennas: the kit has no antenna rules.
* The lock comparison in the clone (above).
