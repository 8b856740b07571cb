024: the documents' port timing checked against the RTL
=======================================================

The Specification, the Interface document and the integration notes gave some
port behaviour that the RTL does not have, and left other behaviour open. This
run checked each statement of the change against release 2.0's RTL (commit
ead8d9f, which ECO 2 changes only in the commit rules) and measured the one
figure that the documents had only planned. No RTL, constraint, model, bench or
layout changed.

What the documents said and what the RTL does
---------------------------------------------

These were read in the RTL, not simulated in this run:

* The port registers a plain request and raises ``cfg_ack`` at the same edge
  (eq_reg_file.sv, ``access`` and the plain branches of the port's
  always_ff), so an access takes two cycles, not three, and the example of the
  Interface document was one cycle slow. After a register reset the request
  flops leave reset at edge 3 and the fields at edge 4 (eq_control.sv, the
  early and late reset flops), so the first request is registered and
  acknowledged at edge 5, not registered at edge 4.
* ``cfg_rdata`` is cleared at every edge that raises no read acknowledge, and
  a read of COMMIT takes the plain read branch, so it returns zero and starts
  no commit.
* At the first ``cfg_clk`` edge after ``cfg_rst_n`` falls, the early reset flop
  is still low, so the port can still register and acknowledge a request, and
  a COMMIT registered there raises the commit request for one cycle.
* The engine steps 12-bit angles and 11-bit taps, four fraction bits below the
  LSB (eq_adapt_engine.sv, ``step_angle`` and ``step_tap``), as the reference
  model does; the Specification gave whole-LSB steps mod 256 and sat7.
* The engine holds block 0 only for a shadow that is ready (phase HOLDING is
  entered on ``shadow_ready`` while no block has started). A shadow that is
  ready only after block 0 has started is taken at the next block start.
* At the full-rate overrun in input cycle 4,610, words 24 and 25 of block 432
  fall on words 0 and 1 of block 409 (88 x 432 + 24 - 2,048 = 88 x 409), not on
  block 408.
* The register domain is reset at ``cfg_clk`` edges only, so the commit request
  flop holds its power-up value until ``cfg_clk`` runs. The power-up order that
  the Specification now gives was not simulated in this run.

Time from a block to its FEC words
----------------------------------

The Specification gave "about 130 cycles (planned)". From its latencies, a
block in row r is complete for the output sequencer 105 + 2r cycles after its
slot starts, its first FEC word leaves 3 cycles later (108 to 114), and since a
block brings at most 11 words and slots are 11 cycles apart, its last word
leaves at most 111 + 10 + 3 = 124 cycles after its slot. The last word after an
overflow can be the twelfth of its block (block n with n mod 3 = 1) and leave at
125.

The bench's 12 runs were built in Verilator with a monitor module beside the
bench (kept outside the repository) that recorded the cycle of each scheduler
start and of each FEC word's send, and reported the largest time from the slot
start of the last block whose symbols a word holds to the cycle in which the
word leaves, and the range for a block's first word. Every run ended with
BENCH PASS.

.. list-table::
   :header-rows: 1

   * - Run
     - FEC words
     - Worst word (cycles)
     - First word of a block (cycles)
   * - workload
     - 3,989
     - 124
     - 110 to 114
   * - line_rate
     - 22,378
     - 124
     - 108 to 114
   * - sparse
     - 928
     - 124
     - 108 to 114
   * - core_reset
     - 9,554
     - 124
     - 110 to 114
   * - reset_pulse
     - 2,559
     - 124
     - 110 to 114
   * - cfg_reset
     - 8,128
     - 124
     - 108 to 114
   * - overflow
     - 55,594
     - 124
     - 110 to 114
   * - commit
     - 9,749
     - 124
     - 108 to 114
   * - commit_race
     - 6,368
     - 124
     - 108 to 114
   * - double_commit
     - 3,509
     - 124
     - 108 to 114
   * - reset_defaults
     - 1,865
     - 124
     - 112 to 114
   * - vectors
     - 5,866
     - 124
     - 108 to 114

Every run reaches the derived bound of 124 cycles and none exceeds it. The
bench's overflow run ends its stored blocks at blocks 431 and 27, so the
twelve-word case of the exception is not reached and its 125 cycles rest on the
derivation alone.

Found and left as it stands
---------------------------

The Interface document says that the port holds ``cfg_ack`` low for writes
while a commit is in progress, and that a register write during a commit
handshake waits until the handshake is back to idle. The RTL gates a plain
write only by the port's own commit request, which falls with the COMMIT's
``cfg_ack``, so a write in the return to idle is written and acknowledged at
once. It is still not part of that commit, because the core copied the fields
before it raised its acknowledge. This change leaves those two sentences as
they are.

ECO 2's document patch applies to these documents without fuzz (``make
eco-tree``). Sign-off's lock and design checks pass on both levels of the tree.
On ECO 2's copy the design check fails, for a cause outside the documents::

    FAIL  design       13 of 14 items passed, 6 s
            fail bench/runs: 18 runs (at most 12)

ECO 2's bench patch adds its six replacement runs to the design description,
and sign-off takes at most 12 runs. Run 023's ECO sign-off ran before that
patch, on the 12 runs of release 2.0. This change leaves the bench patch as it
is, so the release run of 2.1 needs the replacement runs folded into the
design description's 12 first.

Not run: the monitor on ECO 2's copy and its six replacement runs, any
gate-level run, and a simulation of the power-up order or of the snapshot
bounds.
