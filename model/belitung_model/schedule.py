"""Cycle model of the feeder buffer and the slot schedule."""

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
