002: tile placed at full size
=============================

Commit 92c328b. The tile went from RTL through synthesis, floorplan, power
grid, scan swap, chain stitch and detailed placement at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Outline
     - 108.0 x 58.05 um (core 105.84 x 55.89 um)
   * - Utilization
     - 56.3% at the start on the scan netlist, 58.7% placed
   * - Cells
     - 20,685 placed, and 832 taps
   * - Setup at SS, func
     - WNS +28.3 ps, TNS 0
   * - Hold at FF, func
     - +0.8 ps (ideal clock)
   * - SLVT
     - 4.6% (LVT 42.5%, RVT 52.9%)
   * - Scan
     - 4,590 SDFHx1 in 8 chains of 573 to 574 flops, 18 ICGx1 with the test
       enable on ``scan_en``
   * - Equivalence of the placed netlist and the RTL
     - equivalent (scan outputs removed, ``scan_en`` held at 0)

Timing counts the scan flops, clock gates, 5% derates on cells and nets and the
30 ps and 10 ps uncertainty, with placement wire estimates and ideal clocks, in
one session a corner. The worst path was the rotation's sum of three products.
Synthesis was then made to time late paths 5% slower than layout, which took
WNS from +23.6 ps to +28.3 ps for 0.7% more area.

The outline was sized at 56% on the netlist after the scan swap, which adds 11%
of area, so the tile is 3 um taller than the plan's 55 um. Early sign-off of
this placement failed only because the tile's design description did not exist
yet. A stand-in run gave sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3
and taps 2 of 2.
