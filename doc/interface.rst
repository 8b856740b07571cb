=====================
belitung-eq interface
=====================

From the outside, belitung-eq takes one word of 24 symbol-triples per ``clk``
cycle from timing recovery, returns one word of 24 Gray-coded decision triples
per cycle to the FEC decoder, and is configured through a request/acknowledge
register port on ``cfg_clk``.


Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Timing (functional mode)
   * - ``clk``
     - in
     - 1
     -
     - 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - asynchronous assert, synchronous release
   * - ``adc_data``
     - in
     - 432
     - ``clk``
     - input delay 400 ps
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - input delay 400 ps
   * - ``fec_data``
     - out
     - 144
     - ``clk``
     - output delay 450 ps
   * - ``fec_valid``
     - out
     - 1
     - ``clk``
     - output delay 450 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - asynchronous assert, synchronous release
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1, 1
     - ``cfg_clk``
     - input delay 4.5 ns
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - input delay 4.5 ns
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - input delay 4.5 ns
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - output delay 4.5 ns
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - output delay 4.5 ns
   * - ``scan_en``
     - in
     - 1
     -
     - high in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - ``clk`` and ``cfg_clk`` at 100 MHz
     - scan shift only

In scan shift both clocks run at 100 MHz and ``scan_en`` is high. Chains 0 to 3
run through the west column of tiles, 4 to 7 through the east column, and 8 and
9 through the top's own flops.


Data buses
==========

Input
-----

In every ``clk`` cycle in which ``adc_valid`` is high and the input is enabled,
the design takes 24 triples. Bit ``adc_data[18*i + 6*s + b]`` is bit b of
stream s of symbol i, and symbol 0 is the oldest. Samples are 6-bit two's
complement. For example, stream 2 of symbol 5 of a word sits in
``adc_data[107:102]``.

``adc_valid`` may be low in any cycle, and the word is then ignored. The input
is disabled during a core reset and for a short time after it, and after an
overflow until the next core reset. A word offered while the input is disabled
is dropped without notice. The first enabled cycle after a core reset is given
in the Specification (Clocks, resets and test).

Output
------

In every ``clk`` cycle in which ``fec_valid`` is high, ``fec_data`` holds the
decisions for 24 consecutive symbols of all three streams. Bit
``fec_data[6*i + 2*s + b]`` is Gray bit b of stream s of symbol i, with the
Gray code 00, 01, 11, 10 for the levels -24, -8, +8, +24. Output words come in
the order of the input symbols, with the same 24-symbol alignment, and the
first output word after a core reset holds the first 24 symbols taken after
it. The
number of cycles from input to output is not fixed, because it depends on the
slot phase. Only the order is.

At full input rate ``fec_valid`` is high in 32 of every 33 cycles on average,
since one block of 256 symbols (10 2/3 output words) finishes every 11
cycles. ``fec_valid`` is never high during a core reset.


Register port
=============

Protocol
--------

The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
and holds all four until it samples ``cfg_ack`` high. ``cfg_ack`` is a pulse of
one ``cfg_clk`` cycle. For a read, ``cfg_rdata`` is valid in that cycle, and
for a write it is zero. ``cfg_rdata`` is zero outside the acknowledge cycle of
a read. The port registers a request at an edge and raises ``cfg_ack`` at that
edge at the earliest, so ``cfg_ack`` is high in the next cycle. It ignores
``cfg_req`` at the edge that ends its own ``cfg_ack`` cycle, because the master
is only then dropping or changing the request. An access therefore takes at
least two cycles.

The port holds ``cfg_ack`` low while the register side is in reset (Resets at
the ports), until the core has copied a commit (for writes of COMMIT), and
until a status snapshot is complete (for reads of snapshot registers). An unknown address is
acknowledged, a write to it is ignored and a read returns zero. Addresses count
registers, not bytes.

The example below writes ANGLES with alpha 0x30, beta 0x20 and gamma 0x10, and
then reads ID. Each column is one ``cfg_clk`` cycle, and the master changes its
outputs just after the edge that starts the cycle.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
   * - ``cfg_req``
     - 1
     - 1
     - 1
     - 1
     - 0
   * - ``cfg_we``
     - 1
     - 1
     - 0
     - 0
     -
   * - ``cfg_addr``
     - 0x002
     - 0x002
     - 0x000
     - 0x000
     -
   * - ``cfg_wdata``
     - 0x102030
     - 0x102030
     -
     -
     -
   * - ``cfg_ack``
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``cfg_rdata``
     - 0
     - 0
     - 0
     - 0x42455130
     - 0

The port registers the write at the edge between cycles 0 and 1 and
acknowledges it in cycle 1. The master samples the acknowledge at the end of
cycle 1 and puts the read up in cycle 2. ANGLES holds the new value from
cycle 1 on.

Commit and snapshot handshakes
------------------------------

A write to COMMIT, and a read of any snapshot register, is answered through a
four-phase level handshake with the core. The port raises its request level,
the core does its copy in one ``clk`` cycle and raises its acknowledge level,
the port pulses ``cfg_ack`` and drops its request, and the core drops its
acknowledge. Each level crosses through a two-stage synchronizer. The handshake
is in progress from the write or read until the port sees the core's
acknowledge low again.

When the core copies at once, a COMMIT write is acknowledged at most 4
``cfg_clk`` edges after the first edge at which the port samples it. The core
delays its copy for a commit while an earlier shadow is still waiting or the
standby table bank is in use (Specification, Commit rules). After an overflow,
once no stored block is left to start, the core copies at once and drops the
commit, so a COMMIT write is then always acknowledged in the usual time.

Software should read STATUS until commit_busy is low before it writes COMMIT
again. A second COMMIT write behind a waiting shadow is acknowledged only when
that shadow is taken, which needs a block start, so while the input is stopped
without an overflow it waits until the input resumes or a core reset.

Outside a core reset, a snapshot read is acknowledged at most 4 edges after the
first edge at which the port samples it. Each bound counts from the later of
that edge and the return to idle of the previous commit or snapshot handshake,
which comes at most 4 edges after that handshake's ``cfg_ack``. A snapshot
copies STATUS, COMMIT_BLOCK, BLOCKS_STARTED and ANGLES_NOW in one ``clk``
cycle, so the four always agree with each other. One snapshot serves only the
read that asked for it.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ID
     - read
     - [31:0] 0x42455130
     - 0x42455130
   * - 0x001
     - CTRL
     - read, write
     - [0] rot_en, [1] ffe_en, [6:4] step_rot, [10:8] step_ffe
     - 0
   * - 0x002
     - ANGLES
     - read, write
     - [7:0] alpha, [15:8] beta, [23:16] gamma
     - 0
   * - 0x003
     - COMMIT
     - write
     - any data starts a commit, acknowledged when the core has copied it, or
       at once after an overflow that left no stored block to start. A read
       returns zero and starts no commit.
     -
   * - 0x008
     - STATUS
     - read, snapshot
     - [0] overflow, [1] commit busy, [2] commit dropped (sticky until a core reset)
     - 0
   * - 0x009
     - COMMIT_BLOCK
     - read, snapshot
     - [31:0] first block of the last commit taken by the engine
     - 0
   * - 0x00A
     - BLOCKS_STARTED
     - read, snapshot
     - [31:0] blocks started since the core reset
     - 0
   * - 0x00B
     - ANGLES_NOW
     - read, snapshot
     - angles of the set for block BLOCKS_STARTED, laid out as ANGLES
     - 0
   * - 0x010 + 4s + t
     - TAP
     - read, write
     - [6:0] c[s][t]
     - 32 for t = 0, else 0
   * - 0x040 + 16s + h
     - DFE_TABLE
     - read, write
     - [7:0] T[s][h]
     - 0

Unused bits read as zero and are ignored on writes. A TAP with
t >= ``FFE_TAPS`` reads zero and ignores writes, and so do writes to read-only
registers. The reset column gives the value after a register reset for the
read-write registers, and after a core reset for the snapshot registers.

The read-write registers are staging fields. The core uses them only from the
commit that copies them, never while they are written. STATUS.commit_busy is
high from the core's copy until the engine takes the commit at a block start,
and COMMIT_BLOCK changes in the same cycle as commit_busy falls. A commit that
the core drops after an overflow clears commit_busy and leaves COMMIT_BLOCK as
it was. STATUS.commit_dropped is set in the cycle of the drop, is sticky, and
is cleared only by a core reset. BLOCKS_STARTED counts modulo 2\ :sup:`32`.

A typical sequence writes the table, taps, angles and CTRL, writes COMMIT, and
then reads STATUS until commit_busy is low. COMMIT_BLOCK then gives the first
block that runs with the new values, unless commit_dropped is set, in which
case the commit was not applied and a core reset is needed to apply it.


Resets at the ports
===================

A core reset alone disables the input, drops ``fec_valid``, and clears the
blocks in flight, the overflow and commit-dropped flags and the adaptation state. The core runs with
the defaults until the next commit. The register port keeps working during a
core reset, except that commits and snapshot reads wait until the core has left
reset.

A register reset alone returns the registers to their reset values and leaves
the data path untouched. STATUS.overflow and STATUS.commit_dropped belong to the
core and keep their values. Input, output and adaptation go on without a gap.

The port can still register and acknowledge a request at the first ``cfg_clk``
edge after ``cfg_rst_n`` falls, and ``cfg_ack`` is low from the second edge
until the reset ends. A COMMIT registered at that first edge may still be
copied and applied without ``cfg_ack``. The rows of Where requests meet that
speak of a register reset before or after the core's copy count the reset from
the second edge.

The cycles in which ``adc_valid`` is first taken and a register access is first
acknowledged after each reset are given in the Specification (Clocks, resets
and test).


Where requests meet
===================

The table lists every place where two requests can meet on one address or
resource, and what happens.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write of a register other than COMMIT while a commit handshake is in
       progress
     - The master can put it up only after the COMMIT's ``cfg_ack``. It is
       acknowledged in the usual time, also while the handshake returns to
       idle, and it is not part of that commit, which the core copied before
       that ``cfg_ack``.
   * - Reads and writes of one register
     - One request at a time. The order is the master's.
   * - Second commit while the first shadow still waits, or while the standby
       table bank is in use
     - The second COMMIT write is not acknowledged until the core copies it.
       Each commit gets its own first block, and the second one's is later.
   * - Register reset before the core's copy of a commit
     - The commit is dropped whole, and the core is untouched. The COMMIT write
       is never acknowledged.
   * - Register reset after the core's copy of a commit
     - The commit stays in force and the engine takes it at its block. The
       ``cfg_ack`` of that write may be lost. After the reset, the port starts
       no handshake until the core's acknowledge is low again.
   * - Core reset before the core's copy of a commit
     - The commit waits and is copied once the core has left reset. It applies
       from block 0, and COMMIT_BLOCK reads 0.
   * - Core reset after the core's copy of a commit
     - The copy is lost with the rest of the core state. If the port still holds
       its request when the core leaves reset, the core copies it again and it
       applies from block 0. If the port has already dropped it, the core runs
       with the defaults. The order is free, and ANGLES_NOW shows which case
       happened.
   * - Commit copied in the cycle of a block start
     - The commit is taken at a later block start, after its table has been
       sent and its matrix computed.
   * - Commit taken at a block start at which an update is due
     - The commit wins. Updates from blocks before its first block are
       discarded.
   * - Snapshot in the cycle of a block start or of a commit taken
     - The snapshot shows the values before that block start.
   * - Snapshot read during a core reset
     - The read waits until the core has left reset and returns the reset
       values, updated by any block start since.
   * - Snapshot read against a register reset
     - The read is not acknowledged. After the reset, the port starts no
       handshake until the core's snapshot acknowledge is low again.
   * - Input word that would overrun an unread block
     - That word and every later one are dropped until a core reset. The
       partly written block is dropped, the blocks already stored are finished,
       and STATUS.overflow is set.
   * - Commit after an overflow, with stored blocks still waiting to start
     - Copied, and taken at a later block start as before if one is left when
       its table and matrix are ready.
   * - Commit whose shadow still waits when the last stored block starts after
       an overflow, or that is copied in the cycle of that start
     - Dropped in the next cycle, in which that start reaches the engine.
       commit_busy falls, COMMIT_BLOCK keeps its value and commit_dropped is
       set.
   * - Commit copied within one slot before the last stored block starts
     - Either taken at that start, so that COMMIT_BLOCK reads the final
       BLOCKS_STARTED and no block uses it, or dropped. The order is free, and
       STATUS shows which happened.
   * - COMMIT write copied from the cycle after the last stored block starts
       after an overflow, also one that waited on the standby bank or behind a
       waiting shadow until then
     - Copied and dropped at once, and acknowledged in the usual time. It sets
       commit_dropped and changes nothing else. Every further COMMIT write
       until a core reset is treated the same way.
   * - Snapshot copied in the cycle of a drop
     - The snapshot shows the values before the drop (commit_busy high if a
       shadow waits, commit_dropped low, BLOCKS_STARTED before the last
       start). The drop and the last BLOCKS_STARTED step always appear in the
       same snapshot.
   * - Core reset before or after a drop
     - commit_dropped and overflow are cleared. A COMMIT whose handshake is
       still in progress is copied again after the reset and applies from
       block 0.
   * - Register reset during a dropped commit
     - The drop stands and commit_dropped stays set. The ``cfg_ack`` of that
       write may be lost, and after the reset the port starts no handshake
       until the core's acknowledge is low again.
   * - Second COMMIT write while a shadow waits and the input has stopped
       without an overflow
     - Waits until the next block start or a core reset.
   * - Last FEC word after an overflow
     - Units that belong to the dropped block are sent as zero.
   * - Input word offered while the input is disabled
     - Dropped.
   * - Set words and table words on the broadcast chain
     - Set words go first. A table word waits for the next free cycle.
   * - Refill of a table bank that a started or announced block still uses
     - The refill, and so the commit's copy, waits until that block's sums word
       has arrived.
   * - Two tiles writing one decision bank, or two tiles reading one feeder
       bank, in one cycle
     - Never happens (Specification, Blocks and schedule).
   * - Read and write of one SRAM address in one cycle
     - Never happens, because blocks are read only when complete.
   * - Sums words from two tiles in one cycle
     - Never happens, because slots are 11 cycles apart and rows differ by at
       most 6 cycles.
