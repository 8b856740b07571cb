===============================
belitung-eq integration notes
===============================

belitung-eq is handed over as a hard block for one wavelength. The chip
carries 800G on six wavelengths, so it places six instances, each between its
own timing recovery and FEC decoder. Both neighbors sit on the block's south
edge. The figures below come from the layout of release 2.0 (run 016) and its
release run from a clean clone (run 017), and each names its run.

Views and hand-off package
==========================

The Makefile builds every view from a clean checkout (``make signoff`` builds
both levels and signs them off), and ``make handoff RUN=NAME`` then assembles
the package in ``build/handoff``. The folder ``handoff/`` of the repository
keeps the readable part of it and a manifest with the size and SHA-256 of
every file, so that the GDS, netlists and parasitics of a later build can be
compared with those that were signed off. Each timing model is written in a
session with its corner alone, from the functional constraints without their
driving cells, so that each corner keeps its own clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - View
     - Tile (``eq_tile``)
     - Top (``belitung_eq``)
   * - Layout
     - GDS
     - GDS with the eight tiles merged (the SRAMs are empty abstracts)
   * - Abstract
     - LEF, 108.0 x 58.05 um
     - LEF, 228.312 x 368.280 um
   * - Timing model
     - Liberty at SS (0.63 V, 100 C), FF and TT
     - Liberty at SS, FF and TT, built on the tile's model of the same corner
   * - Netlist
     - Verilog, with and without tap, filler and decap cells
     - Verilog, with the tiles as instances, with and without physical cells
   * - Parasitics
     - SPEF
     - SPEF
   * - Constraints
     - SDC of the functional and scan shift modes
     - SDC of the functional and scan shift modes
   * - Pins
     - ``handoff/pins/pins.csv`` (name, edge, layer, position)
     - ``handoff/pins/pins.csv``, and the Pin order document
   * - Scan
     - ``handoff/scan/`` (ports, clock, length and flop order of each chain)
     - ``handoff/scan/``
   * - Spare cells
     - ``handoff/spares/eq_tile.csv`` (instance, kind, place, clock, chain)
     - ``handoff/spares/belitung_eq.csv``

The SRAM macros have typical-only views. Timing through them carries a 10%
derate, and every figure that rests on them is an estimate.

Outline, layers and keep-outs
=============================

The block is 228.312 x 368.280 um (84,083 um\ :sup:`2`) with its origin at the
south-west corner. The top routes signals on M2 to M7 and the tiles on M2 to
M6. M8 and M9 hold the supply mesh only. The chip must not route over the
block on any layer up to M9, and must keep its own cells out of the outline.
The block's supply pins are its M9 straps: VDD and VSS alternate every 20 um
from x = 4.156 um, one strap of 1.8 um a column, and run the full height.

The static IR drop was analysed with the block fed from a bump array above it.
Each rail has a square array of bumps at a pitch of 40 um, the VSS array offset
by half a pitch in both directions, so that 12 bump columns stand 20 um apart
over the M9 straps (60 VDD and 54 VSS bumps). Each bump was taken as five feed
points on its strap, spread over a 16 um pad. The chip's bumps must sit on
these straps at these sites, or the drop must be analysed again.

Pins and budgets
================

The Pin order document gives the place of every pin, and ``handoff/pins/pins.csv``
lists each with its layer and coordinates. The ADC bus and then the FEC bus run
from west to east along the south edge on M5, each with its valid at its west
end, in the order of symbol index, then stream, then bit, LSB first. The
register port, clocks, resets and scan pins are on the west edge on M4, within
the height of the strip. The north and east edges have no pins.

Every port budget is counted from the mean arrival of ``clk`` (or
``cfg_clk``) at the block's registers, not from the clock pin. The chip's
neighbors must therefore see a clock that is late by the block's insertion
delay (next section), or take the difference out of their own budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Slack inside at SS (run 012)
   * - ``adc_data``, ``adc_valid``
     - ``clk``
     - input delay 400 ps, so 600 ps less setup inside
     - met (port to strip +227.3 ps in the flat check)
   * - ``fec_data``, ``fec_valid``
     - ``clk``
     - output delay 450 ps
     - met (strip to port +114.9 ps in the flat check)
   * - ``cfg_*``
     - ``cfg_clk``
     - 4.5 ns each way
     - met
   * - ``scan_in[0:8]``, ``scan_out[0:8]``
     - ``clk``
     - those of the data buses
     - met
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``cfg_clk``
     - those of the register port
     - met
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - asynchronous, at most 1 ns from pin to the synchronizer
     - met

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it and every output
with a load of 5 fF.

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
crossing between them goes through the block's own synchronizers. ``clk``
enters on the west edge, crosses the strip and rises in the column channel,
where a tap buffer at each row feeds the ``clk`` pins of both tiles of that
row. The insertion delay of ``clk``, the mean arrival at the top's registers
from the pin, is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ps)
     - Range over the top's registers (ps)
   * - SS
     - 374.1
     - 333.3 to 401.3
   * - TT
     - 272.3
     - 241.9 to 295.6
   * - FF
     - 214.0
     - 189.5 to 236.4

These come from the top's timing model sessions (run 016). The earliest
registers are the ADC capture registers, on leaf buffers of their own, and the
SRAMs are clocked about a buffer delay before the registers that drive them.
The tiles' registers lie within the block's skew of the same mean. Over all
registers of the block, tiles included, the flat check found 73.4 ps of skew at
SS on the layout of run 016 before its last two fixes, against the 100 ps that
the block may use; the final layout's skew is measured by the own checks of the
release run. The
block has one clock pin per clock, so the chip's tree has no skew to keep
inside the block. It must drive ``clk`` with a slew within the table of the
timing model, and align its neighbors' clocks as the port budgets above
require.

Resets and configuration
========================

``rst_n`` and ``cfg_rst_n`` are active low. They may be asserted at any time,
with or without a clock, and are released synchronously inside the block, so
the chip needs no reset synchronizer of its own for them. Each acts only at the
edges of its own clock, which sets an order at power-up (Specification, Clocks,
resets and test). After that, either reset may be used alone. A core reset
clears the data path and adaptation and keeps the registers, and a register
reset clears the registers and leaves traffic running.

Counting the first ``clk`` edge at which ``rst_n`` is sampled high as edge 1,
the block takes ``adc_valid`` from edge 47 on. ``fec_valid`` is low from the
third ``clk`` edge after ``rst_n`` falls. Counting the first ``cfg_clk`` edge at
which ``cfg_rst_n`` is sampled high as edge 1, the register logic leaves reset
at edge 4, registers its first request and raises ``cfg_ack`` at edge 5, and
the master first samples an acknowledge at edge 6. The register port is a
request and acknowledge handshake on ``cfg_clk``: the master holds
``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` until it samples the
one-cycle ``cfg_ack`` pulse, so an access takes at least two cycles. The
Specification (Clocks, resets and test) and the Interface document give every
case.

Timing exceptions
=================

The block's constraints hold nine exceptions in each mode, 18 in all, and each
has its reason written beside it in the SDC. One holds ``scan_en`` for the
mode. The other eight each name a reset port or a crossing between the two
clocks, and each reaches only the synchronizers and holding registers of that
reset or crossing, all in ``u_control``. No endpoint in a tile, the feeder,
the collector or the SRAM wrappers is under an exception.

.. list-table::
   :header-rows: 1

   * - Mode
     - From
     - To
     - Kind
     - Reason
     - Endpoints
   * - ``func``, ``shift``
     - ``rst_n``
     -
     - max delay 1,000 ps
     - asserts asynchronously, released through the core reset synchronizer
     - 2 in each mode, the two synchronizer stages
   * - ``func``, ``shift``
     - ``rst_n``
     -
     - false path, hold
     - no hold timing to ``clk``
     - the same 2
   * - ``func``, ``shift``
     - ``cfg_rst_n``
     -
     - max delay 1,000 ps
     - the same, at the register-port reset synchronizer
     - 2 in each mode, the two synchronizer stages
   * - ``func``, ``shift``
     - ``cfg_rst_n``
     -
     - false path, hold
     - no hold timing to ``cfg_clk``
     - the same 2
   * - ``func``, ``shift``
     - ``cfg_clk``
     - ``clk``
     - max delay 1,000 ps
     - fields and requests held by the commit and snapshot handshakes
     - 502 in each mode: 500 shadow register bits and the first stage of
       the request synchronizer (2 bits)
   * - ``func``, ``shift``
     - ``cfg_clk``
     - ``clk``
     - false path, hold
     - unrelated clocks
     - the same 502
   * - ``func``, ``shift``
     - ``clk``
     - ``cfg_clk``
     - max delay 1,000 ps
     - acknowledges and snapshots held until the register side has synchronized
       the acknowledge
     - 34 in each mode: 32 bits of the read data register and the first
       stage of the acknowledge synchronizer (2 bits)
   * - ``func``, ``shift``
     - ``clk``
     - ``cfg_clk``
     - false path, hold
     - unrelated clocks
     - the same 34
   * - ``func``
     - ``scan_en``
     -
     - case analysis, 0
     - scan enable held low in the functional mode
     - none, it selects no path
   * - ``shift``
     - ``scan_en``
     -
     - case analysis, 1
     - scan enable held high while shifting
     - none, it selects no path

Every max delay ignores clock latency. Sign-off counts these 18 exceptions and
2,160 excepted endpoints out of the 31,526 that it times, both summed over the
two modes. An endpoint is counted once for each exception that covers it. In
each mode every covered endpoint is under exactly two exceptions, its setup
bound and its hold cut, and both modes cover the same 540 endpoints, so the
figure is 540 x 2 x 2 = 2,160. The hold cuts on the resets change no check
today, because the reset ports carry no input delay and their paths to the
synchronizers are untimed for hold either way. They keep the hold side out if
an input delay is ever set on them.

The counts were measured by scripts/exception_endpoints.tcl, run with
``sta -threads 4 -exit scripts/exception_endpoints.tcl`` on the release 1.1
layout (run 013). It reads the routed top's netlist, the tile's SS timing
model, the kit's SS cell libraries, the SRAM views and each mode's SDC, and
counts the distinct endpoints of the paths that each exception selects, at one
path per endpoint. No query came near its limit of a million paths, the largest
being the 15,795 setup endpoints of a mode. Note that the kit's clock gates
pass ``CLK`` to ``GCLK`` under a condition on ``ENA`` and ``SE``, and with
``scan_en`` held high the timer takes that arc as disabled. A timer that reads
the kit's libraries as they are therefore clocks no register behind a clock
gate in the shift mode. It finds 12,616 setup endpoints in place of 15,795, and
only 2 on each crossing in place of 502 and 34. Sign-off and the script read
the clock gates without that condition.

Scan
====

Ten chains shift in the scan shift mode, with ``scan_en`` high and both clocks
at 100 MHz. Chains 0 to 3 pass up and back down through the four west tiles,
chains 4 to 7 through the four east tiles, and chain 8 through the top's own
flops on ``clk``. Chain 9 holds the register port's flops and shifts on
``cfg_clk``. The tile chains hold 573 or 574 flops in each tile, a top chain
through a column 4,588 or 4,592 flops, chain 8 4,903 and chain 9 537 (42,160
in all). ``handoff/scan/chains.csv`` gives
each chain's ports, clock, length and inversion, and the other files there the
flops in shift order. The scan shift simulation passes through every chain of
both levels (run 012).

``scan_en`` is held high for the whole shift and low in the functional mode,
and the shift mode's timing is signed off with it held high, so it must settle
before the first shift edge. The chip's test controller connects ``scan_in``
and ``scan_out`` directly.

Spare cells
===========

Both levels carry spare cells for fixes in metal alone: in each cluster a
scan flop (SDFHx1), NAND3, NOR3, AND4, AO22, AO31, OA21, AND2, OR2, two
inverters and a buffer, all LVT, with a tie cell on every input. Each tile has
20 clusters on a grid over its core, and the top 25 in the strip, 13 of them in
the control unit, the register file and the scheduler. Gate outputs are open,
and gates and ties are dont_touch. The spare flops are clocked (``cfg_clk`` in
the register file, otherwise ``clk``), take the scan enable and stand in the
scan chains of their clocks, so a flop taken into use keeps its scan
connection. ``handoff/spares/`` lists every spare with its instance, kind,
place, clock and chain position. The specification (Layout, Spare cells)
gives how the set was chosen. A fix that uses spares changes the masks from
M1 up, and the block's netlist, parasitics and timing models must then be
handed over again.

Power
=====

The block has one supply, VDD and VSS, with no power switches. The static IR
drop limit of 3% is shared as 2.0% for the top and 1.0% for the tile. Sign-off
finds 1.84% on VDD at the top and 0.29% in the tile (run 012). The drop in the chip's
own network up to the bumps is outside this budget.

Power at TT on the workload bench is given below (run 012). The activity comes
from the bench run ``workload``, a sustained full-rate input with adaptation
on (6,960 ns), which sign-off records and applies to the routed top. The tiles
are counted inside the total, each at the figure of its own sign-off, since
their timing models carry no power.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Source
   * - Eight tiles
     - 83.2
     - each tile's own sign-off, 10.39 mW a tile
   * - 24 SRAMs, at 3 mW each
     - 72.0
     - the specification's estimate
   * - 24 SRAMs, their Liberty models
     - 132.8
     - the models' own power, counted on top of the estimate
   * - The top's own cells
     - 19.3
     - registers 7.4, logic and buffers 8.4, clock tree and gates 3.4
   * - Total
     - 307.2
     - sign-off's figure

The SRAM figures are estimates. Sign-off counts each SRAM twice: once by its
typical-only Liberty model and once at the 3 mW that the specification asks
for, so the total is high by the models' share.

Known weaknesses and open items
===============================

* Hold at FF is +7.4 ps at the top, +7.6 ps in the tile and +7.6 ps in the
  flat check, with the 10 ps hold uncertainty inside (run 012). At SS it is
  +25.3, +20.0 and +20.8 ps.
* Timing, power and IR drop through the SRAMs rest on typical-only views.
* The tile's minimum port budgets (input delay 25 ps, output delay -17 ps)
  each count the whole hold margin of a tile-to-tile crossing, so together they
  guarantee the crossing only 3 ps of arrival against the 25 ps that the input
  budget assumes. The crossings are held by the top's timing with the tile's
  timing models and by flat timing across both levels, which both passed in
  release run 022, not by the tile's budgets alone. A flow that times the
  block again, for example with a later tile, must run both of these checks
  and cannot accept a tile on its own budgets. The budgets stand only while the
  tile's earliest clock-to-output stays at least 49 ps at FF, the figure from
  which they were derived (Specification, Timing budgets). The budgets change
  with the next revision of the tile.
