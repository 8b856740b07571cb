=========================
belitung-eq specification
=========================

belitung-eq is the Stokes-vector equalizer for one wavelength of the 800G
direct-detection DSP, built on ASAP7 at 1.0 GHz. Timing recovery hands us three
Stokes streams as 24 symbol-triples per cycle, and we return Gray-coded PAM4
decisions in the same order to the FEC decoder. The stream is cut into blocks
of 256 symbols. Eight identical tiles each equalize one block at a time, at
three triples per cycle, and the top level stores, schedules, adapts and
reorders.

A tile needs 88 cycles per block (256 symbols plus 8 of overlap, three per
cycle). Eight tiles therefore finish 2,048 triples every 88 cycles, which is
23.27 triples per cycle (23.3 GBd) against the 23.0 of the line.

The ports, registers and handshakes are specified in the Interface document,
and the order of every pin in the Pin order document.


Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
   * - Tile
     - ``eq_tile``
     - 8 (``u_tile_0`` to ``u_tile_7``), hardened once
     - about 19,100 at synthesis, 23,400 placed and routed
   * - Top
     - ``belitung_eq``
     - 1
     - about 22,600 of its own at synthesis, 31,000 placed and routed, plus 24
       SRAMs

Tile k sits in column k div 4 (west column 0) and row r = k mod 4, counted from
the south. The feed-forward length ``FFE_TAPS`` is 4, the largest of the
accepted 2 to 4. It moves the size of the design more than any other parameter.

The plan estimated about 28,000 cells a tile and 15,000 for the top's own
logic, or about 239,000 placed cells with eight tiles. The cell counts above
are those of the final layout (run 012), so the whole block is
8 x 23,429 + 30,975 = 218,407 placed cells, not counting tap, filler and decap
cells. The tile comes out smaller than planned because the DFE and the FFE map
to fewer, larger cells. The top's own logic comes out larger because the
feeder's regrouping and the lane interface hold wide multiplexers, and the top
adds about 3,300 hold buffers and 1,500 slew and wire buffers in layout. No function
was added or taken out to meet the estimate.


Function
========

Symbols and streams
-------------------

A symbol is 6-bit two's complement. A triple holds streams s = 0, 1, 2 of one
symbol index. In every formula below, ``>>>`` is an arithmetic shift (floor),
round half-up means add half and then floor, and sat\ :sub:`w`\ (x) clamps x to
[-2\ :sup:`w-1`, 2\ :sup:`w-1` - 1].

A tile sees 264 triples per block, n = 0 to 263. Triples 0 to 7 are the
overlap, so block symbol i is triple n = i + 8. For block 0 the overlap triples
are zero.

Rotation
--------

Each triple is multiplied by the 3x3 matrix R, whose entries are 6-bit signed
in Q4 (16 is a gain of one):

  r\ :sub:`j`\ [n] = sat\ :sub:`7`\ ((sum\ :sub:`k` R[j][k] x\ :sub:`k`\ [n] + 8) >>> 4)

Each product needs 12 bits and the sum of three needs 13. For example, with row
R[0] = (11, -5, 3) and x = (10, -3, 7) the sum is 146, and (146 + 8) >>> 4 = 9.
A sum of -152 gives -9, because -9.5 rounds up.

Feed-forward equalizer
----------------------

Each stream has ``FFE_TAPS`` taps c[s][t], 7-bit signed in Q5 (32 is a gain of
one), over the rotated symbols of this and earlier triples:

  z\ :sub:`s`\ [n] = sat\ :sub:`8`\ ((sum\ :sub:`t` c[s][t] r\ :sub:`s`\ [n-t] + 16) >>> 5)

with r\ :sub:`s`\ [m] = 0 for m < 0, because the delay line is loaded with zeros
at the first word of every block. A product needs 14 bits and the sum 16 bits
for four taps. For example, taps (32, -6, 3) on r = 20, 18, -4 (for n, n-1 and
n-2) give 520, and (520 + 16) >>> 5 = 16.

Decision feedback
-----------------

The history of stream s is four bits, h[n] = {d[n-1], d[n-2]}, and h[0] = 0 at
the first word of every block. The table holds one 8-bit signed entry
T[s][h] for each stream and history. For every history h the tile forms
v\ :sub:`h` = sat\ :sub:`8`\ (z - T[s][h]) and slices it:

.. list-table::
   :header-rows: 1

   * - v
     - Decision d
     - Level A(d)
     - Gray bits {g1, g0}
   * - v < -16
     - 0
     - -24
     - 00
   * - -16 <= v < 0
     - 1
     - -8
     - 01
   * - 0 <= v < 16
     - 2
     - +8
     - 11
   * - v >= 16
     - 3
     - +24
     - 10

The decision is d[n] = slice(v\ :sub:`h[n]`) and the next history is
h[n+1] = {d[n], h[n][3:2]}. The error is e[n] = v\ :sub:`h[n]` - A(d[n]), which
fits in 9 bits without saturation. Gray bits are g = {d[1], d[1] ^ d[0]}.
Decisions are output for n = 8 to 263 only.

For example, with z = 13 and h = 4'b1101 (d[n-1] = 3, d[n-2] = 1) and
T[s][13] = 9, we get v = 4, d = 2, e = -4 and Gray bits 11.

The loop closes in one cycle. Look-ahead logic, which is feed-forward and
pipelined, resolves the three decisions of a stream in one cycle for each of
the 16 possible starting histories. The loop itself is a 16:1 select of those
six bits by the four decision bits registered in the previous cycle.

Error signs and correlation sums
--------------------------------

With sgn(a) = -1 for a < 0 and +1 otherwise, the tile sums over n = 8 to 263:

- P\ :sub:`ffe`\ [s][t] = sum sgn(e\ :sub:`s`\ [n]) sgn(r\ :sub:`s`\ [n-t]),
  where r = 0 before the block counts as +1 (range +-256, 10 bits).
- P\ :sub:`rot`\ [p] = sum sgn(e\ :sub:`j`\ [n]) sgn(r\ :sub:`k`\ [n]) -
  sgn(e\ :sub:`k`\ [n]) sgn(r\ :sub:`j`\ [n]) for the planes p = 0 (j, k = 1, 2,
  angle alpha), p = 1 (0, 2, beta) and p = 2 (0, 1, gamma) (range +-512,
  11 bits).

Only the three-valued sign sgn3 (zero, positive, negative) of each sum leaves
the tile.

Adaptation
----------

The engine holds three angles theta[p] (8-bit unsigned, 256 is one turn), the
taps c[s][t], two 3-bit steps and two enables. It keeps each angle and tap with
four fraction bits below its LSB, a 12-bit angle theta'[p] and an 11-bit tap
c'[s][t]. A commit and a core reset load them with zero fractions. The update
from one block's sums is:

- theta'[p] = (theta'[p] + step_rot sgn3(P\ :sub:`rot`\ [p])) mod 4,096, if
  rot_en.
- c'[s][t] = sat\ :sub:`11`\ (c'[s][t] - step_ffe sgn3(P\ :sub:`ffe`\ [s][t])),
  if ffe_en.

The matrix, the coefficient set and ANGLES_NOW use the integer parts
theta = theta' >>> 4 and c = c' >>> 4. For example, beta = 252 with
step_rot = 7 and a negative sum gives 4,032 - 7 = 4,025, so the set uses 251.
Steps of whole LSBs would make the loop limit-cycle, because an update applies
only D blocks after the block that measured it (Adaptation engine).

The matrix is built from the angles with C(th) and S(th), the round-half-up
values of 64 cos(2 pi th / 256) and 64 sin(2 pi th / 256) (-64 to 64, Q6), read
from a generated table. G(j, k, th) is 64 times the identity with rows j and k
replaced by [C -S; S C]. In exact integers (Q18),

  R\ :sub:`int` = G(0, 1, gamma) (G(0, 2, beta) G(1, 2, alpha))

and R[j][k] = sat\ :sub:`6`\ ((R\ :sub:`int`\ [j][k] + 2\ :sup:`13`) >>> 14),
with 22 bits enough for R\ :sub:`int`. Angles 0, 0, 0 give 262,144 on the
diagonal, so R = 16 times the identity.

Defaults, after either reset, are angles 0, taps c[s][0] = 32 and all other
taps 0, table entries 0, steps 0 and both enables off. The reference model owns
every one of these rules, and results are bit-exact with it.


Blocks and schedule
===================

Block n holds global triples 256n to 256n+255. The tile receives it as 88 words
of three triples (54 bits), so word w holds triples 256n-8+3w to 256n-6+3w.
Word bit 18q + 6s + b is bit b of stream s of the word's triple q.

Block starts fall at triple 0, 16 or 8 of an input word, in turn, because 256
is 16 modulo 24. The feeder regroups each input word of 24 triples into words
of three at the block's phase and repeats the 8 overlap triples at every
block boundary.

A slot starts every 11 cycles, and slot s belongs to tile s mod 8. Slot 0
starts in the cycle in which input is first enabled after a core reset. A slot
starts the oldest stored block that has not started, if that block was
completely written before the slot began and its coefficient set has been sent.
Otherwise the slot is idle. The tile of slot s reads word w in cycle 11s + w
plus a fixed offset. A tile is always free at its own slot, because its previous
block began at least eight slots earlier. While no slot is idle, block k goes
to tile k mod 8.

A block that runs in row r is complete in the decision buffer 105 + 2r cycles
after its slot starts. Its word 87 reaches the tile after F + r + 87 cycles
(Adaptation engine), unit 31 leaves the tile L = 10 cycles later and takes r
cycles back to row 0, and the collector and the output sequencer's block count
add three stages. The sequencer can then send the block's first FEC word, which
leaves three cycles later, 108 to 114 cycles after the slot starts. It sends one
word per cycle. A block brings at most 11 words that wait for it, and slots are
11 cycles apart, so a block's words are all sent within 10 cycles of the latest
cycle at which it can be complete. Every FEC word therefore leaves at most 124
cycles after the start of the slot that starts the last block whose symbols it
holds. The one exception is the last word after an overflow, which can be the
twelfth of its block and leaves at most 125 cycles after that slot starts.

Feeder buffer
-------------

The 16 macros of 128 x 64 bits form one circular buffer of 2,048 words (23.2
blocks). Word G = 88n + w goes to bank G mod 16 at address (G div 16) mod 128,
in bits 53:0, with bits 63:54 written as zero.

For example, word 5 of block 3 is G = 269. It lands in bank 13 at address 16
and holds triples 775 to 777.

Writes are consecutive words, so they always hit different banks. There are at
most 11 in one cycle, which happens at a block boundary. With input from cycle
0, cycle 10 brings triples 240 to 263. It completes words 82 to 87 of block 0
and words 0 to 4 of block 1 (its overlap starts at triple 248), which is
G = 82 to 92 in banks 2 to 12.

Reads never collide. Take two reading tiles whose slots are b apart (1 to 7)
and whose blocks are a apart. In the same cycle their word numbers differ by
11b, and their banks differ by 8a - 11b modulo 16. A collision needs
8a = 11b modulo 16. For odd b the right side is odd. For b = 2, 4 and 6 it is
6, 12 and 2, while 8a modulo 16 is 0 or 8. There is no solution for any a, so
idle slots make no difference.

Decision buffer
---------------

The 8 macros of 64 x 64 bits form a circular buffer of 512 units (16 blocks).
A unit holds 8 symbols of all three streams as Gray bits, 48 bits, with bit
6q + 2s + b for symbol q of the unit. Unit U = 32n + u goes to bank U mod 8 at
address (U div 8) mod 64, in bits 47:0, with bits 63:48 written as zero. Since
32n is a multiple of 8, the bank is u mod 8.

For example, unit 10 of block 3 is U = 106. It lands in bank 2 at address 13 and
holds global triples 848 to 855.

An FEC word of 24 triples is exactly units 3c to 3c+2, and block boundaries
fall on unit boundaries, so each output word reads three different banks.
The word carries unit 3c in bits 47:0, unit 3c+1 in 95:48 and unit 3c+2 in
143:96.

Decision-bank enumeration
-------------------------

Unit u of a block is complete after triple 8u+15, in tile word
f(u) = floor((8u+15)/3). The units leave a tile every two or three cycles
(f = 5, 7, 10, 13, 15 and so on, up to 87 for unit 31). Each tile crossing has one
register stage, so a tile in row r sees its words r cycles after row 0 and its
units come back r cycles later again. Unit u of the block in slot s is
therefore written in cycle 11s + f(u) + 2r plus a constant that is the same for
every tile.

Two tiles write the same bank in one cycle only if u\ :sub:`1` = u\ :sub:`2`
modulo 8 and 11s\ :sub:`1` + f(u\ :sub:`1`) + 2r\ :sub:`1` =
11s\ :sub:`2` + f(u\ :sub:`2`) + 2r\ :sub:`2`. We enumerate every slot s\ :sub:`1`
from 0 to 7, every gap from 1 to 7 and every pair of units, and find no
solution. For gaps of 8 or more, the later block's first unit is written at
least 6 cycles after the earlier block's last one. Idle slots change only which block a slot runs, not the timing, so the
result holds for them too.

The result depends on the 2r. With r alone, slots 2 and 8 (rows 2 and 0)
collide, because unit 24 of the first block and unit 0 of the second both land
in bank 0 in cycle 93 plus the constant. One extra stage in one column breaks
it as well. The top therefore adds the same number of stages for both columns.
The model keeps the enumeration as a test, and the RTL asserts that no bank
takes two writes in one cycle.

Block order and buffer hazards
------------------------------

A block starts only after its last word was written, and the output sequencer
reads a block only after its last unit was written. No SRAM address is
therefore read in the cycle in which it is written. Blocks finish in the order
they started, because two slots are at least 11 cycles apart and rows differ by
at most 6 cycles in their round trip. The same argument keeps sums words from
two tiles out of the same cycle.

When the input pauses, the last FEC word of a block that shares units with the
next block waits until the next block is complete.

Overflow
--------

At 24 triples in every cycle the input brings 0.0938 blocks per cycle and the
tiles take 0.0909, so the feeder buffer fills slowly. If writing a word would
overrun a block that has not been read completely, the design stops accepting
input from that cycle. The partly written block is dropped. The blocks already
stored are finished and sent. The sticky flag STATUS.overflow is set and stays
set until a core reset, and ``adc_valid`` is ignored until then.

Since no block is written after an overflow, the blocks that were stored when it
happened are the last ones to start before the next core reset. A commit can
still be taken at one of those block starts. Once the last of them has started,
no block start is left to take a commit, so the core drops commits from then on
(Commit rules, rule 6). The register port therefore keeps answering, and
software reads STATUS.commit_dropped to learn that its commit was not applied.
The flag is set only after an overflow, so STATUS[2] = 1 implies STATUS[0] = 1,
and a drop comes at the last block start, never at the overflow itself, because
the buffer is full when the overflow is found.

At 24 triples in every cycle from the first enabled cycle (edge 47), the first
overrun comes in input cycle 4,610, counted from that cycle as cycle 0. The
input word of that cycle completes words 18 to 25 of block 432, and words 24
and 25 would overwrite words 0 and 1 of block 409, which is still being read.
Blocks 0 to 431 are stored and sent. The reference model computes this cycle
and the RTL reproduces it. Input that starts later meets the slots at another
phase, because slot 0 starts in the first enabled cycle whatever the input
does, so its first overrun comes in another cycle. At the line rate the overrun
never comes.

The last FEC word of the last stored block can share one or two units (8 or 16
triples) with the dropped block. Those units are sent as zero. For block n this
happens when (2n + 1) mod 3 is 0 or 1.


Tile
====

Data flows from south to north through five units, one per file:

1. Lane pass-through registers the lanes of the tiles above and the broadcast
   chain, one stage each.
2. Rotation, with one product stage and one sum and rounding stage.
3. Feed-forward equalizer, in the same way.
4. Decision feedback with look-ahead and the one-cycle loop.
5. Error and packing, which forms error signs, correlation sums, Gray bits and
   48-bit units.

The tile latency, from a word on ``feed_s_in`` lane 0 to the unit that it
completes on ``dec_s_out`` lane 0, is 10 cycles. The sums word of a
block leaves one cycle after unit 31.

Lanes
-----

The tile in row 0 gets four feed lanes, its own in lane 0 and those of rows 1
to 3 in lanes 1 to 3. Each tile registers lanes 1 to 3 and passes them north as
lanes 0 to 2. Decision lanes run the other way. A tile sends its own units on
``dec_s_out`` lane 0 and the registered ``dec_n_in`` lane j on lane j+1.

.. list-table:: Lane and broadcast formats
   :header-rows: 1

   * - Lane
     - Bits
     - Content
   * - Feed lane
     - 56
     - [53:0] word, [54] valid, [55] first word of a block
   * - Decision lane
     - 50
     - [47:0] unit or sums word, [48] valid, [49] kind (0 unit, 1 sums word)
   * - Broadcast word
     - 71
     - [63:0] data, [67:64] index, [68] kind (0 set word, 1 table word),
       [69] valid, [70] tile reset

The sums word holds the sgn3 code (00 zero, 01 positive, 11 negative) of
P\ :sub:`ffe`\ [s][t] at bits 8s + 2t (zero for t >= ``FFE_TAPS``) and of
P\ :sub:`rot`\ [p] at bits 24 + 2p. Bits 47:30 are zero.

Coefficient sets
----------------

A coefficient set is 192 bits, sent as three set words (index 0, 1, 2, each
64 bits of the set in order):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6(3j+k) + 5 : 6(3j+k)
     - R[j][k], Q4 signed
   * - 54 + 7(4s+t) + 6 : 54 + 7(4s+t)
     - c[s][t], Q5 signed, zero for t >= ``FFE_TAPS``
   * - 138
     - DFE table bank select
   * - 191 : 139
     - zero

Set words 0 and 1 go into a holding register, and word 2 moves the whole set
into the tile's next set at once, so no tile ever holds half a set.

A table word carries eight entries, entry e at bits 8e+7 : 8e. Its index holds
the bank in bit 3 and the word number w (0 to 5) in bits 2:0. Entry
E = 16s + h lives in word E div 8, slot E mod 8.

Block start in the tile
-----------------------

Every block starts from the same state. When the first word of a block enters,
the tile copies its next set into a snapshot, and the first-word flag travels
down the pipeline with the data. Each stage loads its coefficients from the
snapshot when the flag reaches it, so the last words of the previous block
finish with their own coefficients. In the same way the feed-forward delay line
is loaded with zeros, the decision history with h = 0, and the correlation sums
restart.

Each tile holds two DFE table banks. The bank select of the snapshot chooses
the bank for the whole block, and the select travels with the first-word flag.

The tile resets its control state from its registered broadcast reset bit.
Datapath registers have no reset.


Top
===

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - Feeder
     - input register, regrouping at the block phase, overlap repeat, writes
       into 16 banks
   * - Slot scheduler
     - slot counter, block-complete bookkeeping, overflow
   * - Lane interface
     - 16:1 read select per tile, lane registers, equal stages for both columns
   * - Decision collector
     - unit writes into 8 banks, sums words to the adaptation engine
   * - Output sequencer
     - three units per cycle, FEC word and ``fec_valid``
   * - Control
     - register file, reset synchronizers and hold, commit and snapshot
       handshakes, shadow, adaptation engine, trigonometric table, broadcast
       words

Broadcast
---------

The top sends one broadcast word per cycle, and both columns get it through the
same number of stages. When block n starts, the engine sends the set of block
n+1 two cycles later, as three consecutive set words. Every tile takes it into
its next set, and the tile that starts block n+1 snapshots it at its first word.
Two timing rules follow. Word 2 of block n+1's set must reach every tile before
the first word of block n+1, which can come one slot later. That first word
must in turn reach its tile no later than word 2 of block n+2's set, because a
snapshot taken in the cycle in which the next set changes gets the old set.
Both hold when the feed path from slot start to a tile and the broadcast path
differ by a few cycles at most, and the RTL asserts both.

Table words go out in the cycles between set words. A slot has 11 cycles and a
set takes three, so a whole table of six words fits into one slot.

Adaptation engine
-----------------

Adaptation counts started blocks, never cycles. The update from block m is
released when block m+D-1 starts, so it applies from block m+D on, whatever
slots were idle. Between block starts the engine precomputes the candidate (the
state with the next update to release, and its matrix). At a block start it
only swaps the candidate in and sends the three set words. Sums that arrive
early wait in order.

D is set by the slowest case, with no idle slot and block m in row 3. Block m
starts in slot s, and its word 87 reaches row 3 in cycle 11s + F + 3 + 87. Its
sums word leaves the tile L + 1 cycles later, crosses three tiles and C top
stages, and the engine then needs P cycles for the candidate. All of this must
be done by the start of block m+D-1 in cycle 11(s + D - 1), so

  D = 1 + ceil((F + L + C + P + 94) / 11)

where L is the tile latency given in the Tile section. With F = 5 (slot start
to row 0's ``feed_s_in``), C = 3 (row 0's ``dec_s_out`` to the engine's sums
buffer) and P = 11 (the engine's candidate), D is 13 blocks. The reference
model derives D from the same latencies and checks it.

Commit rules
------------

The register file and the core are joined by one four-phase level handshake.

1. The core copies every committed field into a shadow in one cycle. It does so
   only when no earlier shadow is still waiting and the standby table bank is
   free. It then raises the acknowledge. The copy is the commit point.
2. After the copy, the shadow table is sent into the standby bank of every
   tile.
3. At the first block start n after the table was sent and the shadow matrix
   was computed, the engine takes the shadow (angles, taps, steps, enables, and
   the bank select of the standby bank). The commit's first block is N = n+1,
   and COMMIT_BLOCK reads N from then on.
4. Sums of blocks before N are discarded, and no update from them is released.
5. A bank is refilled only when no block that selected it is unfinished. The
   top tracks the last block that used the standby bank and waits for its sums
   word.
6. After an overflow, the start of the last stored block is the last block
   start before a core reset. It reaches the engine one cycle after the block
   starts, as every start does, and a shadow that the engine does not take then
   is dropped in that cycle. From that cycle on the core copies every commit at
   once, without waiting for the standby bank, and drops it in the cycle of the
   copy, leaving the shadow and the tables as they are. A drop clears
   STATUS.commit_busy, leaves COMMIT_BLOCK as it was and sets the sticky flag
   STATUS.commit_dropped, which only a core reset clears.

Whether a commit that is copied within one slot (11 cycles) before the last
stored block starts is taken there or dropped depends on when its six table
words find free broadcast cycles and when the shared matrix unit is done, so the
outcome is free. If it is taken, its first block is the final BLOCKS_STARTED,
and no block runs with it. STATUS shows which case happened.

After a core reset, the top sends the default table into bank 0 and block 0's
set (bank 0) before the first block can start. A commit whose table has been
sent and whose matrix is ready before block 0 starts is applied to block 0. Its
table goes into bank 1, set 0 is rebuilt with bank 1 and sent again, block 0
waits for that set, and COMMIT_BLOCK reads 0. A commit that is copied before
block 0 starts but is ready only after block 0 has started is taken at the next
block start after it is ready.

For example, with no idle slot, a commit copied in cycle 1,000 has its table
sent within one slot, say by cycle 1,015. If the next block start is block 93 in
cycle 1,023, block 94 is the first to use the new table and coefficients, and
every block from 94 until the next commit's block uses them.


Clocks, resets and test
=======================

Clocks
------

``clk`` is the core clock at 1.0 GHz. ``cfg_clk`` runs the register port at
100 MHz and is asynchronous to ``clk``. Only the top has ``cfg_clk``. In scan
shift both clocks run at 100 MHz with ``scan_en`` high.

``clk`` enters on the west edge, crosses the strip to the foot of the column
channel and rises up the channel. At each row a tap buffer in the channel feeds
the ``clk`` pins of both tiles of that row, which face the channel. Each tile
has its own tree from its pin. The top's own registers are balanced against the
tile insertion delay. The skew budget of 100 ps across the block is shared as
follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - Inside one tile
     - 40 ps
   * - Arrival at the eight tile clock pins
     - 20 ps
   * - Top registers against tile registers
     - 30 ps
   * - Margin
     - 10 ps

The top's tree builder may spend at most 15 ps of skew. It spends what it is
allowed on setup, and every picosecond of that returns as hold padding at the
fast corner, so the bound is kept well inside the 30 ps that the top may take.
Two groups of sinks join the tree after it is built. Each SRAM clock pin gets
its own copy of the nearest register leaf buffer, fed from the net one buffer
above that leaf, so the SRAM is clocked about a buffer delay before the
registers that drive it. An SRAM asks 50 ps of hold at every corner and gives
its read data 218 ps after its edge (typical-only view, so these are
estimates), so the early edge removes the hold padding on its inputs and its
read data still arrive long after the next registers' hold. The capture
registers of the ADC bus, which arrives with no minimum delay after the mean
edge, move to copies of their leaf buffers fed from the same net, which carry
their load alone and clock them a little earlier. Fed one buffer above, they
stood 57 ps before the mean at SS, over sign-off's bound of 50 ps for port
registers (run 016).

A tile's input path is a buffer and a short wire, and its output path the
register, an inverter and a buffer. The tile's port budgets for hold are
derived from the top's trees in Timing budgets.

Resets
------

``rst_n`` (core) and ``cfg_rst_n`` (register port) are asynchronous assert and
synchronous release, each through a two-stage reset synchronizer. The
synchronizer output is registered once more in plain flops before it reaches
any synchronous logic, so every other flop sees assertion on a clock edge. All
resets apart from the synchronizer stages are synchronous, because no ASAP7
scan flop has an asynchronous reset. In the register domain the commit request
flop takes the reset one ``cfg_clk`` cycle before the register fields do.

A reset acts at the edges of its own clock. At power-up, ``cfg_clk`` must run
for at least three cycles while ``cfg_rst_n`` is low before ``rst_n`` is
released. Until ``cfg_clk`` has run, the commit request flop holds its
power-up value, and a core that leaves reset before that can take the value as
a COMMIT and run with a random set. Once the register port has been reset,
``cfg_clk`` may stop and start again while the core runs, and a handshake in
progress completes when ``cfg_clk`` runs again.

The internal core reset is held for 32 cycles after the synchronized
release. That is long enough for the broadcast reset bit to reach row 3 and for
every lane to empty, so no unit or sums word from before the reset reaches the
collector after it. The top drives the broadcast reset bit for the whole time.

A core reset alone clears the pipeline, the pointers and flags of both buffers,
the slot counter, the overflow and commit-dropped flags and the adaptation
state, and drops any shadow. Because the synchronizer output is registered once more, ``fec_valid``
is low and ``adc_valid`` is ignored from the third ``clk`` edge after ``rst_n``
falls, and one FEC word can still leave in the two cycles before that. The core then takes the defaults until the
next commit. The register fields keep their values, but the core does not use
them until they are committed. A commit that is not yet copied waits and is
copied after the reset. A dropped commit counts as copied, so if the register port
still holds its request when the core leaves reset, it is copied again and
applies from block 0. The Interface document gives every case.

A register reset alone returns every register to its default and leaves the
running core untouched. The shadow, the engine, the tables in the tiles and the
overflow and commit-dropped flags keep their values, and traffic continues
without a gap.

First accepted cycles
---------------------

Counting the first ``clk`` edge at which ``rst_n`` is sampled high as edge 1,
the two synchronizer stages and the retiming flop release at edge 3. The hold
follows, and then the top sends the six table words and three set words.
``adc_valid`` is first taken at edge 47. Commit and snapshot
handshakes are answered by the core from the first edge after the hold.

Counting the first ``cfg_clk`` edge at which ``cfg_rst_n`` is sampled high as
edge 1, the register logic leaves reset at edge 4. It registers its first
request and raises ``cfg_ack`` at edge 5, and the master first samples an
acknowledge at edge 6.

A core reset does not stop the register port. Accesses to the read-write
registers go on during it. A register reset does not touch ``adc_valid``, which
is taken as before.

Scan
----

Every flop apart from the synchronizer stages is a scan flop, and clock gates
use the ICG cell with its test enable on ``scan_en``. There are ten chains.
Chains 0 to 3 run up the west column through all four tiles and back down, and
chains 4 to 7 do the same in the east column. Each tile carries four up
segments and four down segments. The turnarounds sit in the north channel.
Chains 8 and 9 hold the top's own flops. ``scan_en`` and ``clk`` come up the
column channel unregistered. The column chains are fixed by the floorplan, so
the top's RTL connects them, and layout only swaps in the scan flops and
stitches each tile's segments and chains 8 and 9 by location.

Once the clock tree is built, each chain that holds only scan flops (the
tile's eight segments and chains 8 and 9) is reordered by clock leaf. Its flops
are grouped by the clock net at their clock pin, the groups keep the order in
which the location order first reached them, and the flops keep their order
inside a group. A shift step inside a group sees no skew, so only the steps
between groups need hold padding. In the tile the steps between clock nets fall
from 2,055 to 281 (run 016). The chain ports and the chains' members do not
change. Each step joins a flop's output straight to the next scan input, so the
inversion of a chain can differ from the location order, and the scan
description is traced from the final netlist.


Floorplan
=========

The outline below is computed by the floorplan scripts from the first
synthesis of the tile and the SRAM sizes.

Tile outline
------------

The first synthesis of the tile (``FFE_TAPS`` = 4) gave 19,111 cells with
2,995 um\ :sup:`2` of cell area, which is about 8,900 cells below the plan's
estimate of 28,000 because the DFE and FFE map to fewer, larger cells than
planned. At the starting utilization of 56% the core needs about
5,350 um\ :sup:`2`. We keep the width of 108.0 um, which the 900 lane pins set,
and take the height from the area: the tile is 108.0 um wide and 58.05 um tall
(6,269 um\ :sup:`2`) with a core inset of 1.08 um on every side, which is 215
rows of 0.27 um and 2,000 sites of 0.054 um. The core starts at 56.3%.

The tile routes to M6. Its south edge holds 503 pins and its north edge 397, on
M5 tracks that are clear of the M5 straps. Every north pin lies at the same x as
the south pin of the tile above that it meets. ``clk`` and ``scan_en`` are on M4
on the inner edge, the one that faces the column channel.

Die
---

The floorplan scripts compute the outline from the tile and SRAM sizes, so the
values below follow from these rules.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - Margin
     - whole sites and rows of at least 1 um, with the west tiles' pins on M5
       tracks
     - 1.296 um in x, 1.08 um in y
   * - Column channel
     - the widest on the site grid up to 10 um that puts the mirrored east
       tiles' pins on the same M5 tracks as the west tiles' pins
     - 9.72 um
   * - Tile pitch in y
     - tile height plus 4.6 um, rounded down to whole multiples of 2.16 um
       (eight rows, which is also a whole number of M4 tracks), so that the
       tiles' M4 clock and scan enable pins lie on the top's M4 tracks
     - 62.64 um (channels of 4.59 um)
   * - Strip
     - the bands below, rounded up to whole rows
     - 110.97 um
   * - Die
     - margins, strip, four tile rows with their channels, and two columns
     - 228.312 x 368.280 um (84,083 um\ :sup:`2`)

The height is about 1.61 times the width. Every channel, including the one
above the strip and the north channel above row 3, is at most 10 um. The north
channel holds the turnarounds of the column scan chains and the ties of row 3's
``dec_n_in``. The channel below each tile of rows 1 to 3 holds the ties of its
unused ``feed_s_in`` lane 3. The top routes no signal over a tile. The
channels between tile rows hold nothing else but the tiles' clock and scan
enable buffers and the straight crossings, so they are kept narrow, and the
height saved goes to the strip.

Strip
-----

The strip holds, from south to north:

.. list-table::
   :header-rows: 1

   * - Band
     - Least height
     - Content
   * - Pins and input stage
     - 8.1 um
     - input register, regrouping, output register
   * - Macro row A
     - 33.6 um
     - feeder banks 0 to 7, decision banks 0 to 3
   * - Gap
     - 24.72 um
     - adaptation engine, register file and a third of the strip's logic
       (run 012), and the nets that cross the array
   * - Macro row B
     - 33.6 um
     - feeder banks 8 to 15, decision banks 4 to 7
   * - Lane interface
     - 8.1 um
     - 16:1 read selects, lane registers, collector

Each macro row starts on a whole row that is also on an M4 track, so the
macros' M4 pins are on tracks. The feeder macro (``fakeregfile_128x64``) is
8.36 x 33.6 um and the decision macro (``fakeregfile_64x64``) 8.36 x 28.0 um.
Both have their pins on M4 along one side edge and block M1 to M4. The core
width is cut into six equal columns, four for feeder pairs and two for
decision pairs. In each column a mirrored pair faces a shared pin channel, which
takes the width that the two macros leave (20.864 um). Outside each pin
edge's halo of 1.08 um, a soft placement blockage 2.16 um deep, as tall as the
macro and its halo, keeps global placement off the pin escapes: with logic
placed up to the halo, the tracks beside the ends of a pin edge held the top's
only global-route overflow (run 018). The lanes pass over
the macros on M5 to M7. Over a macro only M6 runs east-west, and the nets
that cross the inner pairs ask up to 1.6 times its capacity there, so the gap
between the macro rows is a routing band with every layer.

Pins
----

The south edge holds 578 pins on M5, the ADC bus (433) under the four feeder
columns and the FEC bus (145) under the two decision columns. The west edge
holds 108 pins on M4 beside the strip. Each group is spread evenly at a whole
number of tracks apart. The Pin order document gives the order.

Power grid
----------

Both levels use M1 and M2 follow-pin rails, M5 straps 0.12 um wide and M6
straps 0.288 um wide. The tile's M6 straps are its power pins. In the strip, M5
straps over the macros connect to the macros' M4 supply pins.

The top adds M7 straps (0.544 um wide, a pair every 5.4 um) over the whole
block, which reach the M6 straps of the strip and of the tiles, an M8 mesh
(1.8 um straps, a pair every 5.6 um) and an M9 mesh. Over the tiles M7 carries
only these straps. The mesh is fed from a bump array above the block. Each rail
has a square array of bumps at a pitch of 40 um, and the VSS array is offset
from the VDD array by half a pitch in both directions. The two arrays together
are centered on the die with their outermost bumps 4.2 um inside its edges, so
there are 12 bump columns 20 um apart, VDD in the westmost and VSS in the
eastmost (60 VDD and 54 VSS bumps). Each column has one M9 strap of its rail,
1.8 um wide. The power scripts write the bump list, and sign-off feeds each rail
at five points a bump, along the strap over a 16 um pad.

Each SRAM draws its current through its M4 supply bars, which M5 straps cross
every 1.08 um. The drop analysis takes a macro's whole current at its center,
so one M5 pair and one M7 pair straddle the center of every SRAM, and the M7
pair connects to M8 directly.

Static IR drop is at most 3% of the supply in total, shared as 2.0% for the
top (12.6 mV at 0.63 V, from the bumps to the tile pins and in the strip) and
1.0% for the tile (6.3 mV, from its M6 pins to its cells). Each SRAM counts as
3 mW, 72 mW for the 24. Power figures rest on typical-only SRAM views and are
estimates.

Layers and cells
----------------

Tiles route on M2 to M6 and the top on M2 to M7. M8 and M9 carry power only.
SLVT cells are at most 32% of the cells in each partition, and LVT is free. The
SRAMs carry a 10% derate because their views are typical-only.


Layout
======

Hold padding
------------

Release 1.1 carried 2,867 hold buffers and delay cells in the tile and 3,328 at
the top. Each chain of them was followed to its driver and its loads
(scripts/hold_classes.tcl), and the paths of each class were read at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
   * - every class
     - The place-and-route tool's hold repair also pads ends that meet the hold
       margin narrowly, to keep slack in hand. At the top's global route 20
       ends missed hold and 1,573 cells went in.
     - Hold repair pads only the ends that miss the margin (tools/README.rst).
   * - scan inputs
     - Chains were stitched by location before the tree existed, so most shift
       steps crossed from one clock leaf or clock gate to another.
     - Chains reordered by clock leaf after the tree (Scan).
   * - top, every class
     - The top's tree was allowed 50 ps of skew and spent it on setup.
     - Skew bound of 15 ps (Clocks).
   * - SRAM inputs
     - The SRAMs were clocked with or after the registers that drive them,
       against 50 ps of hold.
     - SRAMs clocked one buffer early (Clocks).
   * - ADC inputs
     - The bus arrives with no minimum delay after the mean edge, and its
       capture registers sat at or after the mean.
     - Capture registers on lightly loaded copies of their leaves (Clocks).
       Most inputs keep one delay cell.
   * - tile ports
     - The tile's minimum budgets assumed 30 ps between the port registers of
       two tiles, wider than the top's trees make it.
     - Budgets derived again from the top's trees (Timing budgets).

The margins stay. Hold is repaired to 8 ps at FF in the tile, whose sign-off
reads it 1.5 ps worse than the flow, and 5 ps at the top, so that sign-off and
the flat check each read at least 5 ps. Flat timing counts
the top's port budgets from the mean clock arrival over every register, the
tiles' included, which lies before the top's own mean, and it read the ADC
input paths up to 12 ps worse than the top alone (run 016). The top's layout
therefore repairs the ADC inputs against a minimum input delay of -15 ps in its
own stage constraints. Sign-off, the timing models and the flat check read the
specification's budget of 0 from the SDC.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made in metal alone.
The set follows from what a change needs. ECO 1 of release 1.2 took 13 cells of
8 kinds: 2 scan flops (SDFHx1), 2 NAND3, 2 NOR3, 2 inverters, 2 AND2, an OR2, an
AO22 and an AO31, of which 11 sat in the strip's control area and 2 by the
scheduler. A set of NAND2, NOR2 and inverters alone would take about twice the
cells for the same functions, so the spares are three- and four-input gates and
AO and OA cells beside the simple ones. One cluster holds 12 LVT cells and a tie
cell:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - SDFHx1 (scan flop)
     - 1
   * - NAND3x1, NOR3x1, AND4x1
     - 1 each
   * - AO22x1, AO31x2, OA21x2
     - 1 each
   * - AND2x2, OR2x2, BUFx2
     - 1 each
   * - INVx1
     - 2
   * - TIELOx1, which ties every gate input and the flop's D
     - 1

Two clusters carry a change of ECO 1's size with room (2 flops, 2 NAND3, 2 NOR3,
4 inverters, 2 AND2, 2 OR2, 2 AO22 and 2 AO31). Spares take about 1% of each
level's placed cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Where
     - Flop clocks
   * - Tile
     - 20 (240 cells and 20 ties)
     - a 5 x 4 grid over the core
     - ``clk``
   * - Top
     - 25 (300 cells and 25 ties)
     - 12 on a 4 x 3 grid over the strip, 6 in the control unit, 4 in the
       register file and 3 in the slot scheduler
     - ``cfg_clk`` in the register file, ``clk`` and ``cfg_clk`` in turn in
       the control unit, ``clk`` elsewhere

A unit's region is the box of the middle 90% of its cells after the first
placement, found by the units' instance names. The spares are added after the
first global placement, snapped to free sites of the rows and fixed there,
before the scan chains are stitched. Gate outputs stay open, and the gates, the
tie cells and the tie nets are dont_touch. A spare flop takes its clock from the
port's net, so the tree builder gives it a leaf, and the scan enable from the
start. Spare flops stand in the scan chains (each in a chain of its own clock),
so that a flop taken into use keeps its scan connection and the chain
description does not change. The tile's chains grow by 20 flops and the top's
chains 8 and 9 by 18 and 7. The equivalence proof leaves out a spare flop only
while it is unused (D tied and its output feeding scan inputs alone), and a
flop taken into use is compared. The hand-off package has a map of every spare's
instance, kind, place, clock and chain position.

Threshold voltages
------------------

Most of each level's leakage sat in the LVT scan flops (2.7 nW each at TT) and
the SLVT cells (4.6 nW), while RVT cells leak about a tenth of LVT. On the
routed and extracted layout, before the last timing repair, each level swaps
cells to a higher threshold of the same footprint (SLVT to RVT or LVT, LVT to
RVT, flops included), in order of setup slack (flow/common/vt_recovery.tcl). A
swap is kept only while the setup slack through the cell stays at least 30 ps
in the flow's own timing, hold through it keeps the flow's margin and no slew
passes 90% of the cells' limit of 320 ps or a load limit. Clock tree cells, clock gates, ties and spare cells keep
their threshold. The same footprint needs no new routing.


Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C, hold also at FF, uncertainty 30 ps setup
       and 10 ps hold
   * - Stage logic at SS
     - about 800 ps with LVT scan flops (clock to Q 70 ps, setup 25 ps), 5% OCV
   * - Multipliers
     - one product per stage, its sum and rounding in the next
   * - Decision loop
     - one cycle, about 300 ps for the 16:1 select and its register
   * - Tile crossings
     - flop to flop, one stage, setup and hold at SS and FF with the skew
       between rows; the tile's port budgets below
   * - Tile port budgets
     - input delay 540 ps at most and 25 ps at least, output delay 485 ps at
       most and -17 ps at least, from the tile's mean clock arrival
   * - ADC bus
     - input delay 400 ps, minimum 0
   * - FEC bus
     - output delay 450 ps
   * - Register port
     - 4.5 ns each way on ``cfg_clk``

The tile's hold budgets follow from the top's trees (run 016, flat timing with
the derates and the credit for the shared part of the tree). The port registers
of two adjacent tiles are at most 24 ps apart at FF and 46 ps at SS, launch
early against capture late. A tile's earliest clock-to-output (SDFHx1, an
inverter and the output buffer) is 49 ps at FF and 98 ps at SS, and its
earliest input path is 17 ps at FF and 36 ps at SS against 6 to 7 ps of hold.
The minimum input delay is the smaller of 49 - 24 and 98 - 46, so 25 ps, and
the minimum output delay the smaller of 17 - 6 - 24 and 36 - 7 - 46, so -17 ps.
Each side then meets its budget without padding.

The two minimum budgets do not add up to a crossing, because each of them
counts the whole margin of the crossing. The minimum output delay of -17 ps
asks only 27 ps of clock-to-output (17 ps plus the 10 ps of hold uncertainty),
while the minimum input delay of 25 ps assumes the driving tile's 49 ps less
the 24 ps of skew. A tile that merely meets its own budgets therefore
guarantees the crossing 27 - 24 = 3 ps of arrival after the receiving tile's
mean clock, against the 25 ps that the receiver's input budget assumes. For
example, a tile with 30 ps of clock-to-output and a 5 ps input path meets both
of its budgets at FF, yet between two such tiles the data reach the
capturing register 30 - 24 + 5 = 11 ps after its clock edge, against 6 ps of hold and 10 ps of
uncertainty, and the crossing misses hold by 5 ps.

In release 2.0 the tile-to-tile crossings are therefore held by the top's
timing with the tile's timing models and by flat timing across both levels,
which read the tile's own clock-to-output and input paths, and not by the
tile's budgets. The flat check's tile-to-tile classes pass at both corners. The
budgets stand only while the tile's earliest clock-to-output stays at least
49 ps at FF (25 ps plus 24 ps of skew) and 71 ps at SS (25 + 46). The figures
above (run 016) meet this with no room at FF, so any change to the tile's
output stage must keep them or be checked by both of those timings. This is a
known limit of release 2.0's budgets, and they are derived again with the next
revision of the tile.
