001: tile size and the feed-forward length
==========================================

The tile was synthesized flat at 1000 ps with the SS libraries of all three
threshold flavours, once for each feed-forward length, to choose ``FFE_TAPS``
before the outline was drawn. The plan puts the tile at about 28,000 cells.

.. list-table::
   :header-rows: 1

   * - ``FFE_TAPS``
     - lane pass
     - rotation
     - FFE
     - DFE
     - error and packing
     - coefficients
     - flat total
     - registers
   * - 2
     - 890
     - 3,140
     - 3,001
     - 7,092
     - 1,185
     - 1,953
     - 16,840
     - 4,049
   * - 3
     - 890
     - 3,157
     - 4,555
     - 7,369
     - 1,364
     - 2,031
     - 18,369
     - 4,316
   * - 4
     - 890
     - 3,126
     - 5,994
     - 6,873
     - 1,589
     - 2,101
     - 20,076
     - 4,579

Units were counted in a run that kept each unit apart, so they add up to a
little more than the flat total. Four taps come nearest to 28,000, so
``FFE_TAPS`` is 4. Even so the tile is about 8,000 cells below the plan's
estimate. We added no logic to reach the size.

The first synthesis of the project's own flow, at four taps and with registers
kept as written, gave 19,111 cells and 4,590 registers (2,995 um\ :sup:`2`).
The locked limit file plans 56,000 cells for the tile, twice the
specification's 28,000. The size check passes against either figure.
