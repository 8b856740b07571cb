from itertools import count

from belitung_model import timing

ROW = 3


def sums_at_engine(row):
    """Cycles from the slot start of a block to its sums word at the engine."""
    last_word_at_tile = (timing.READ_OFFSET + timing.WORDS_PER_BLOCK - 1 + timing.RAM_READ_LATENCY
                         + timing.LANE_OUT_STAGES + row)
    return last_word_at_tile + timing.TILE_LATENCY + 1 + row + timing.LANE_IN_STAGES + timing.SUMS_STAGES


def derive_delay():
    """Smallest D that leaves the precompute window, with no idle slot and block m in row 3.

    The candidate for block m's update can start once its sums word is in and the previous
    candidate was swapped in at event m+D-2. It must be ready at event m+D-1.
    """
    arrival = sums_at_engine(ROW)
    for delay in count(2):
        release = timing.SLOT_CYCLES * (delay - 1)
        start = max(arrival, timing.SLOT_CYCLES * (delay - 2))
        if release - start >= timing.ENGINE_PRECOMPUTE:
            return delay, release - start


def test_delay_matches_timing():
    delay, window = derive_delay()
    print(f"sums of a row-3 block at the engine {sums_at_engine(ROW)} cycles after its slot start, "
          f"D = {delay}, precompute window {window} cycles")
    assert delay == timing.D


def test_sets_reach_every_row_in_time():
    for row in range(4):
        set_loaded = (timing.SET_SEND_DELAY + 2 + timing.BROADCAST_STAGES + row) + 1
        first_word = (timing.SLOT_CYCLES + timing.READ_OFFSET + timing.RAM_READ_LATENCY
                      + timing.LANE_OUT_STAGES + row)
        following_set = timing.SLOT_CYCLES + timing.SET_SEND_DELAY + 2 + timing.BROADCAST_STAGES + row
        assert set_loaded <= first_word <= following_set
