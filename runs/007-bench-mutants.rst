007: a bench phase for the FFE delay line, and the mutants that remain
=====================================================================

Commit a45dad6. Run 006 left five mutants alive at the top and seven at the
tile. The one whose effect reaches an output was the reset value of the FFE
delay line at a block's first word (eq_ffe.sv:56, control mutant 91 of the
top): with it, a tile's first words of a block see a leftover sample instead of
zero. The ``commit`` run now ends with a phase at the line rate, with zero input
from each even block's overlap to its first symbol, under taps (the main one
and the last) and a DFE table that turn any stale entry outside -7 to 0 into a
wrong decision. Applied by hand to a copy of the RTL, the mutant then failed
``commit`` with 9 errors in tile 5's blocks (for example ``block 820 unit 0:
expected eaeca6bb2b95 seen ea6ca2bb6b99``), and the unchanged RTL passed.

``signoff run ... --only bench,coverage,mutants,gatesim`` on both levels::

    belitung_eq  bench 16 of 16, coverage 8 of 8, gatesim 24 of 24
                 mutants 86.667 % (at least 85), 26 of 30 caught; 100 % (at least 70), 20 of 20 caught
    eq_tile      bench 14 of 14, coverage 3 of 3
                 mutants 96.667 % (at least 85), 29 of 30 caught; 70 % (at least 70), 14 of 20 caught

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - run 006
     - run 007
   * - top, all
     - 26 of 30
     - 26 of 30
   * - top, control
     - 19 of 20
     - 20 of 20
   * - tile, all
     - 29 of 30
     - 29 of 30
   * - tile, control
     - 14 of 20
     - 14 of 20

Every other survivor was applied by hand to a copy of the RTL, and
``fec_valid``, ``fec_data``, ``cfg_ack`` and ``cfg_rdata`` were traced in every
cycle of all 12 runs. None differs from the unchanged design in a cycle that the
specification defines, and the README lists each with its reason. The inverted
read clock of a decision SRAM changes ``fec_data`` only while ``fec_valid`` is
low, where the specification leaves it undefined. The 12 runs take 15.6 s
together in Verilator.

The layout of run 006 is unchanged by this, and its whole sign-off was not
repeated.
