"""Cycle model of the feeder buffer, the slot schedule and the commit rules at the core."""

from dataclasses import dataclass

from . import timing

BLOCK_SYMBOLS = 256
WORD_TRIPLES = 24
FEED_BANKS = 16
FEED_DEPTH = 128
TILES = 8


@dataclass
class Start:
    block: int
    slot: int
    tile: int
    cycle: int


@dataclass
class Schedule:
    writes: dict
    starts: list
    idle_slots: list
    complete: list
    overflow_cycle: object
    stored_blocks: int

    def reads(self):
        """Words read in each cycle, as (tile, word) pairs."""
        reads = {}
        for start in self.starts:
            for w in range(timing.WORDS_PER_BLOCK):
                cycle = start.cycle + timing.READ_OFFSET + w
                reads.setdefault(cycle, []).append((start.tile, timing.WORDS_PER_BLOCK * start.block + w))
        return reads


def feed_location(word):
    """Bank and address of feeder word G."""
    return word % FEED_BANKS, (word // FEED_BANKS) % FEED_DEPTH


def last_triple(word):
    """Newest global triple in word G; block 0's overlap words wait for triple 0."""
    n, w = divmod(word, timing.WORDS_PER_BLOCK)
    return max(BLOCK_SYMBOLS * n - 6 + 3 * w, 0)


def write_plan(valid):
    """Write cycle of every word the input completes."""
    valid_cycles = [cycle for cycle, flag in enumerate(valid) if flag]
    triples = WORD_TRIPLES * len(valid_cycles)
    writes = {}
    word = 0
    while True:
        newest = last_triple(word)
        if newest >= triples:
            break
        cycle = valid_cycles[newest // WORD_TRIPLES] + timing.INPUT_STAGES
        writes.setdefault(cycle, []).append(word)
        word += 1
    return writes


def simulate(valid):
    """Run the schedule for an input valid pattern (cycle 0 is the first accepted cycle)."""
    planned = write_plan(valid)
    last_write = max(planned, default=-1)
    writes, starts, idle_slots, complete = {}, [], [], []
    written = {}
    overflow_cycle = None
    cycle = 0
    while cycle <= last_write or len(starts) < len(complete):

        # slot start
        slot, phase = divmod(cycle - timing.SLOT_OFFSET, timing.SLOT_CYCLES)
        if cycle >= timing.SLOT_OFFSET and phase == 0:
            block = len(starts)
            if block < len(complete) and complete[block] < cycle:
                starts.append(Start(block, slot, slot % TILES, cycle))
            else:
                idle_slots.append(slot)

        # feeder writes
        words = planned.get(cycle, []) if overflow_cycle is None else []
        check_cycle = cycle - timing.INPUT_STAGES + timing.CHECK_STAGES
        if any(_overruns(word, check_cycle, starts) for word in words):
            overflow_cycle = cycle - timing.INPUT_STAGES
            words = []
        if words:
            writes[cycle] = words
        for word in words:
            block = word // timing.WORDS_PER_BLOCK
            written[block] = written.get(block, 0) + 1
            if written[block] == timing.WORDS_PER_BLOCK:
                complete.append(cycle)
        cycle += 1

    return Schedule(writes, starts, idle_slots, complete, overflow_cycle, len(complete))


def _overruns(word, cycle, starts):
    """A write overruns when the word it replaces belongs to a block not yet fully read."""
    old = word - timing.FEED_WORDS
    if old < 0:
        return False
    block = old // timing.WORDS_PER_BLOCK
    if block >= len(starts):
        return True
    last_read = starts[block].cycle + timing.READ_OFFSET + timing.WORDS_PER_BLOCK - 1
    return last_read >= cycle


# Cycles from a commit's copy until its table is in the standby bank and its matrix is ready.
# The specification bounds this by one slot, so tests pass it explicitly where it matters.
READY_CYCLES = timing.SLOT_CYCLES


@dataclass
class Commit:
    request: int
    copy: object = None
    taken: object = None
    first_block: object = None
    dropped: object = None


@dataclass
class Status:
    busy: bool
    dropped: bool
    commit_block: int


def sums_cycle(start):
    """Cycle in which the sums word of a started block reaches the engine."""
    row = start.tile % (TILES // 2)
    last_word_at_tile = (start.cycle + timing.READ_OFFSET + timing.WORDS_PER_BLOCK - 1
                         + timing.RAM_READ_LATENCY + timing.LANE_OUT_STAGES + row)
    return (last_word_at_tile + timing.TILE_LATENCY + 1 + row + timing.LANE_IN_STAGES
            + timing.SUMS_STAGES)


def last_start(timeline):
    """Cycle of the last stored block's start after an overflow, else None."""
    if timeline.overflow_cycle is None:
        return None
    return timeline.starts[timeline.stored_blocks - 1].cycle


class Commits:
    """Commit rules at the core over one core reset period: shadow, standby bank and flags.

    Requests are the cycles in which a commit request reaches the core, in the order of the
    register port. The special case of a commit before block 0 starts is left out.
    """

    def __init__(self, timeline, requests, ready=READY_CYCLES):
        self.commits = [Commit(request) for request in sorted(requests)]
        if self.commits and timeline.starts and self.commits[0].request <= timeline.starts[0].cycle:
            raise ValueError("a commit before block 0 starts is outside this model")
        # The last start reaches the engine one cycle later, and only from then on is no block
        # start left to take a commit
        last = last_start(timeline)
        drained_from = None if last is None else last + 1
        starts = {start.cycle: start for start in timeline.starts}
        end = max(list(requests) + [start.cycle for start in timeline.starts] + [0]) + 4 * timing.SLOT_CYCLES
        standby_busy_until = -1
        waiting = None
        next_request = 0
        for cycle in range(end + 1):
            drained = drained_from is not None and cycle >= drained_from
            taken_now = False

            # block start
            start = starts.get(cycle)
            if start is not None and waiting is not None and waiting.copy + ready <= cycle:
                waiting.taken = cycle
                waiting.first_block = start.block + 1
                standby_busy_until = sums_cycle(start)
                waiting = None
                taken_now = True

            # drop of a waiting shadow once no block is left to start
            if drained and waiting is not None:
                waiting.dropped = cycle
                waiting = None
                continue

            # copy
            if next_request < len(self.commits) and not taken_now and waiting is None:
                pending = self.commits[next_request]
                if pending.request <= cycle and (drained or cycle > standby_busy_until):
                    pending.copy = cycle
                    next_request += 1
                    if drained:
                        pending.dropped = cycle
                    else:
                        waiting = pending

    def status(self, cycle):
        """STATUS and COMMIT_BLOCK as a snapshot copied in this cycle shows them."""
        busy = any(entry.copy is not None and entry.copy < cycle
                   and not any(end is not None and end < cycle for end in (entry.taken, entry.dropped))
                   for entry in self.commits)
        dropped = any(entry.dropped is not None and entry.dropped < cycle for entry in self.commits)
        taken = [entry.first_block for entry in self.commits
                 if entry.taken is not None and entry.taken < cycle]
        return Status(busy, dropped, taken[-1] if taken else 0)
