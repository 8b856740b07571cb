===============================
belitung-eq integration notes
===============================

belitung-eq is handed over as a hard block for one wavelength. The chip
carries 800G on six wavelengths, so it places six instances, each between its
own timing recovery and FEC decoder. Both neighbors sit on the block's south
edge.

Views
=====

The Makefile builds every view below from a clean checkout (``make tile-views``
and ``make top-views``; ``make signoff`` builds both). Each timing model is
written in a session with its corner alone, from the functional constraints
without their driving cells, so that each corner keeps its own clock-to-output
delays.

.. list-table::
   :header-rows: 1

   * - View
     - Tile (``eq_tile``)
     - Top (``belitung_eq``)
   * - Layout
     - GDS
     - GDS with the eight tiles and the SRAMs merged
   * - Abstract
     - LEF
     - LEF, 228.312 x 368.280 um
   * - Timing model
     - Liberty at SS (0.63 V, 100 C), FF and TT
     - Liberty at SS, FF and TT, built on the tile's models of the same corner
   * - Netlist
     - Verilog
     - Verilog, with the tiles as instances
   * - Parasitics
     - SPEF
     - SPEF
   * - Constraints
     - SDC for the functional and scan shift modes
     - SDC for the functional and scan shift modes

The SRAM macros have typical-only views. Timing through them carries a 10%
derate, and power figures that rest on them are estimates.

Pins
====

The Pin order document gives the place of every pin. The ADC bus and then the
FEC bus run from west to east along the south edge, each with its valid at its
west end, in the order of symbol index, then stream, then bit, LSB first. The
register port, clocks, resets and scan pins are on the west edge, within the
height of the strip. The north and east edges have no pins.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Uncertainty
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 30 ps setup, 10 ps hold
   * - ``cfg_clk``
     - 100 MHz
     - 100 MHz
     - 30 ps setup, 10 ps hold

The two clocks are asynchronous to each other in the functional mode, and every
crossing between them goes through the block's own synchronizers. The ADC bus
has an input delay of 400 ps and the FEC bus an output delay of 450 ps, both
against ``clk`` at the pins. The register port has 4.5 ns each way against
``cfg_clk``. The block keeps its own skew within 100 ps, and its clock
insertion delay is given by its timing models. The mean arrival of ``clk`` at
the top's own registers, from its pin, is 349.5 ps at SS, 251.5 ps at TT and
196.2 ps at FF (routed top, run 008); the tiles' registers lie within the
block's skew of it.

Resets
======

``rst_n`` and ``cfg_rst_n`` are active low. They may be asserted at any time
without a clock and are released synchronously inside the block, so the chip
needs no reset synchronizer of its own for them. Either reset may be used
alone. A core reset clears the data path and adaptation and keeps the
registers, and a register reset clears the registers and leaves traffic
running. The Specification (Clocks, resets and test) gives the first cycle in
which each port accepts a transfer after each reset.

Power
=====

The block has one supply, VDD and VSS, with no power switches. It is fed from
a bump array above it through an M8 and M9 mesh. The bump sites and the mesh
are given in the Specification (Floorplan). The static IR-drop limit of 3% is
shared inside the block as 2.0% for the top and 1.0% for the tile. The drop
in the chip's own supply network up to the bumps is outside this limit. Each SRAM is counted at 3 mW.

The block uses metal up to M9. Signals route to M7 at the top and to M6 in the
tiles, and M8 and M9 carry power only. The chip must not route over the
block.

Tiles
=====

The tile is hardened once and placed eight times in two columns of four.
Instances ``u_tile_0`` to ``u_tile_3`` form the west column, from south to
north, and ``u_tile_4`` to ``u_tile_7`` the east column. The east column is
mirrored about the y axis (MY), so both columns face the column channel with
their ``clk`` and ``scan_en`` pins. The top reads the tile through its LEF and
timing models, and routes no signal over a tile. Every net that crosses a
channel between two tiles connects pins at the same x.

The top also owns the parts of the column that no tile contains. It ties the
unused feed lane 3 inputs of rows 1 to 3 in the channels, ties the decision
inputs of row 3 in the north channel, and closes the four scan turnarounds of
each column there.

Scan
====

Ten chains run in the scan shift mode with ``scan_en`` high and both clocks at
100 MHz. Chains 0 to 3 pass up and back down through the four west tiles,
chains 4 to 7 through the four east tiles, and chains 8 and 9 through the top's
own flops. The chip's test controller connects ``scan_in`` and ``scan_out``
directly.
