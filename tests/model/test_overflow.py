from pathlib import Path
import re

import pytest

from belitung_model import channel, schedule, timing, top

ROOT = Path(__file__).resolve().parents[2]
LAST = timing.FULL_RATE_LAST_START_CYCLE
# The last start reaches the engine one cycle later, which begins the drop state
DRAINED = LAST + 1
READY = 8


def test_full_rate_overflow_cycle():
    timeline = schedule.simulate([True] * 6000)
    print(f"full rate: input cycle {timeline.overflow_cycle} is the first refused, "
          f"{timeline.stored_blocks} blocks stored")
    assert timeline.overflow_cycle == timing.FULL_RATE_OVERFLOW_CYCLE
    assert timeline.stored_blocks == 24 * timeline.overflow_cycle // 256
    assert len(timeline.starts) == timeline.stored_blocks


def test_line_rate_never_overflows():
    timeline = schedule.simulate([cycle % 24 != 23 for cycle in range(30000)])
    assert timeline.overflow_cycle is None


def test_dropped_block_units_are_zero():
    _, received = channel.transmit(3, 3 * 256)
    result = top.run(received, blocks=2, overflow=True)
    assert len(result.fec_words) == 22
    last = result.fec_words[-1]
    assert last & ((1 << 48) - 1) == result.blocks[1].units[31]
    assert last >> 48 == 0
    assert top.run(received, blocks=2).fec_words == result.fec_words[:21]

@pytest.fixture(scope="module")
def overflow():
    return schedule.simulate([True] * (timing.FULL_RATE_OVERFLOW_CYCLE + 1))


@pytest.fixture(scope="module")
def line_rate():
    return schedule.simulate([cycle % 24 != 23 for cycle in range(6000)])


def start_cycle(timeline, block):
    return timeline.starts[block].cycle


def test_last_stored_block_start(overflow):
    last = overflow.starts[-1]
    print(f"full rate: block {last.block} starts last, in cycle {last.cycle} (slot {last.slot})")
    assert last.block == overflow.stored_blocks - 1 == 431
    assert schedule.last_start(overflow) == LAST


def test_bench_figures_match():
    text = (ROOT / "tb/eq_ref_pkg.sv").read_text()
    figures = dict(re.findall(r"localparam int (\w+) = (\d+);", text))
    assert int(figures["FULL_RATE_LAST_START_CYCLE"]) == LAST
    assert int(figures["FULL_RATE_OVERFLOW_CYCLE"]) == timing.FULL_RATE_OVERFLOW_CYCLE


def test_sums_word_latency_of_each_row(overflow):
    for start in overflow.starts[8:12]:
        assert schedule.sums_cycle(start) - start.cycle == 106 + 2 * (start.tile % 4)


def test_no_drop_without_overflow(line_rate):
    assert schedule.last_start(line_rate) is None
    requests = list(range(500, 5500, 350))
    core = schedule.Commits(line_rate, requests, READY)
    firsts = [entry.first_block for entry in core.commits]
    assert all(entry.dropped is None and entry.taken is not None for entry in core.commits)
    assert firsts == sorted(firsts) and len(set(firsts)) == len(firsts)
    assert not any(core.status(cycle).dropped for cycle in range(0, 6000, 7))


def test_commit_taken_after_overflow(overflow):
    request = timing.FULL_RATE_OVERFLOW_CYCLE + 40
    core = schedule.Commits(overflow, [request], READY)
    entry = core.commits[0]
    assert entry.copy == request
    assert entry.dropped is None
    assert entry.first_block <= overflow.stored_blocks - 1
    assert core.status(LAST + 1) == schedule.Status(False, False, entry.first_block)


def test_commit_ready_at_the_last_start_is_taken(overflow):
    core = schedule.Commits(overflow, [LAST - READY], READY)
    entry = core.commits[0]
    assert (entry.taken, entry.first_block, entry.dropped) == (LAST, 432, None)
    assert core.status(LAST + 1) == schedule.Status(False, False, 432)


@pytest.mark.parametrize("offset", [-READY + 1, -1, 0])
def test_waiting_shadow_dropped_when_the_last_start_reaches_the_engine(overflow, offset):
    core = schedule.Commits(overflow, [LAST + offset], READY)
    entry = core.commits[0]
    assert entry.copy == LAST + offset
    assert (entry.taken, entry.dropped) == (None, DRAINED)


@pytest.mark.parametrize("offset", [0, 1, 200])
def test_copy_from_the_drop_state_on_is_dropped_at_once(overflow, offset):
    core = schedule.Commits(overflow, [DRAINED + offset], READY)
    entry = core.commits[0]
    assert entry.copy == entry.dropped == DRAINED + offset
    assert core.status(DRAINED + offset) == schedule.Status(False, False, 0)
    assert core.status(DRAINED + offset + 1) == schedule.Status(False, True, 0)


def test_request_waiting_for_the_bank_is_copied_when_the_drop_state_begins(overflow):
    first = timing.FULL_RATE_OVERFLOW_CYCLE + 60
    core = schedule.Commits(overflow, [first, first + 40], READY)
    taken, waiting = core.commits
    block = taken.first_block - 1
    assert schedule.sums_cycle(overflow.starts[block]) > LAST
    assert waiting.copy == waiting.dropped == DRAINED
    assert core.status(DRAINED + 1) == schedule.Status(False, True, taken.first_block)


def test_every_later_commit_is_dropped_at_its_request(overflow):
    requests = [LAST + 30, LAST + 90, LAST + 150]
    core = schedule.Commits(overflow, requests, READY)
    assert [entry.copy for entry in core.commits] == requests
    assert [entry.dropped for entry in core.commits] == requests
    assert core.status(LAST + 200) == schedule.Status(False, True, 0)


def test_the_last_start_is_the_only_boundary(overflow):
    outcomes = []
    for request in range(LAST - 2 * READY, LAST + 3):
        entry = schedule.Commits(overflow, [request], READY).commits[0]
        outcomes.append("taken" if entry.taken is not None else "dropped")
        if entry.taken is not None:
            assert entry.taken == LAST
        else:
            assert entry.dropped == max(request, DRAINED)
    switch = outcomes.index("dropped")
    assert outcomes[:switch] == ["taken"] * switch
    assert set(outcomes[switch:]) == {"dropped"}
    assert LAST - 2 * READY + switch == LAST - READY + 1


def test_snapshot_in_the_cycle_of_a_drop(overflow):
    core = schedule.Commits(overflow, [LAST - 2], READY)
    assert core.status(DRAINED) == schedule.Status(True, False, 0)
    assert core.status(DRAINED + 1) == schedule.Status(False, True, 0)


def test_core_reset_clears_the_drop(overflow):
    before = schedule.Commits(overflow, [LAST + 10], READY)
    assert before.status(LAST + 20).dropped
    after = schedule.Commits(schedule.simulate([True] * 600), [100], READY)
    assert not after.status(599).dropped
    assert after.commits[0].taken is not None
