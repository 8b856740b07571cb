005: top power grid and its static drop
=======================================

The sign-off of run 004 failed its drop check on both rails, with the grid fed
over the whole length of its M9 straps::

    FAIL  ir    fail drop/VDD: 5.25 % (at most 2), 36.7 mV at g_dec_bank[7] (east edge)
                fail drop/VSS: 3.51 %

Each SRAM counts as 3 mW, so the strip draws about five times the tiles' power
density, and its hottest macros are the SRAM pairs at its east and west ends.
Three causes were found in the drop analysis's own reports (ir/VDD.voltage.csv
and ir/VDD.current.csv of the sign-off folder):

* The largest currents, about 4 mA a segment, ran in M8 right beside the M9
  straps, on their way out to the die's edges. The 1.6 um M8 pair every 20 um
  was too thin for that.
* The bump arrays were each centered on the die, which put the VSS columns
  14 um from both edges and the VDD columns 34 um from them. The east SRAMs
  sat 28 um from the nearest VDD strap.
* The analysis takes each macro's whole current at its center. The nearest M5
  strap was up to 0.9 um away along an M4 bar of 0.096 um, and the nearest M7
  strap up to 5 um away along M6, so each SRAM read 8 to 10 mV below the
  cells beside it.

Each change was first judged with the sign-off's drop script on a scratch copy
of the routed database with the change drawn in, and then built into the flow.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VDD
     - VSS
   * - run 004 grid
     - whole M9 straps
     - 5.25%
     - 3.51%
   * - M8 1.8 um pairs every 5.6 um (flow)
     - whole M9 straps
     - 2.79%
     - 1.96%
   * - and an M5 pair over each SRAM's center (scratch)
     - whole M9 straps
     - 2.61%
     -
   * - and both bump arrays centered together (scratch)
     - whole M9 straps
     - 2.09%
     - 1.64%
   * - and an M7 pair over each SRAM's center (scratch)
     - whole M9 straps
     - 1.67%
     - 1.21%
   * - the same (scratch)
     - 16 um pads at the bumps
     - 1.89%
     - 1.71%
   * - built: M5 every 1.08 um and M7 pair over the SRAMs, 1.8 um M9,
       columns shifted by 1.4 um (flow)
     - five points a bump
     - 2.18%
     - passed
   * - and M7 pairs every 5.4 um (flow, final)
     - five points a bump
     - 1.87%
     - 1.32%

Feeding the grid over whole straps assumes a supply above M9 that the block
does not have, so the sign-off now feeds each rail at the bumps. A short script
(scripts/bump_sources.py) turns the bump list that the power grid stage writes
into five feed points a bump along the strap under it, over a 16 um pad, and
the top's sign-off configuration includes the result. A first build asked for
two M9 straps under each column, and the grid generator kept only the western
one, 1.4 um off the bump. The grid now has one strap per column, centered, and
the 2.18% row is from that off-center build.

Global routing of the final build left an overflow of 6,206 tracks on 5,223
edges against the adjusted capacity (one edge short of real tracks), and
detailed routing reached 0 violations. M7 is about a fifth used, so the denser
M7 costs little. Setup at SS is +41.1 ps and hold at FF +7.1 ps in the
flow's own final report.

The worst points of the final build are the SRAMs themselves::

    VDD  g_dec_bank[3].u_ram.u_macro (222.62, 24.72)  13.1 mV  1.87%
    VSS  g_feed_bank[8].u_ram.u_macro (5.48, 64.08)     9.3 mV  1.32%

Not checked: current density, which the kit does not limit and sign-off does
not judge, and the drop inside the SRAMs, which have only abstract views. The
SRAMs' 3 mW each is the specification's estimate, since their views are
typical-only.
