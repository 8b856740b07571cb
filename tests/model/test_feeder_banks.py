import numpy as np
import pytest

from belitung_model import schedule


def sparse(cycles, seed=5):
    return list(np.random.default_rng(seed).random(cycles) < 0.7)


PATTERNS = {
    "full_rate": [True] * 1500,
    "line_rate": [cycle % 24 != 23 for cycle in range(3000)],
    "sparse": sparse(3000),
}


@pytest.mark.parametrize("name", sorted(PATTERNS))
def test_feeder_writes_fit_the_banks(name):
    timeline = schedule.simulate(PATTERNS[name])
    most = {}
    for words in timeline.writes.values():
        banks = [schedule.feed_location(word)[0] for word in words]
        assert len(banks) <= 11
        assert len(set(banks)) == len(banks)
        newest = max(words) // 88
        if min(words) // 88 != newest:
            phase = 256 * newest % 24
            most[phase] = max(most.get(phase, 0), len(words))
    print(f"{name}: most writes in a boundary cycle by block phase {most}")
    assert sorted(most) == [0, 8, 16]


@pytest.mark.parametrize("name", sorted(PATTERNS))
def test_reads_never_share_a_bank(name):
    timeline = schedule.simulate(PATTERNS[name])
    if name != "full_rate":
        assert len(timeline.idle_slots) > 2
    for reads in timeline.reads().values():
        banks = [schedule.feed_location(word)[0] for _, word in reads]
        assert len(set(banks)) == len(banks)
        assert len({tile for tile, _ in reads}) == len(reads)


def test_read_congruence_has_no_solution():
    for slots in range(1, 8):
        for blocks in range(1, slots + 1):
            assert (8 * blocks - 11 * slots) % 16 != 0
