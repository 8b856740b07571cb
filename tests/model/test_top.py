from dataclasses import replace

import numpy as np

from belitung_model import channel, engine, top

DELAY = 4


def adaptive():
    return replace(engine.Settings(), table=channel.table(), step_rot=3, step_ffe=2,
                   rot_en=True, ffe_en=True)


def test_blocks_and_overlap():
    triples = np.arange(3 * 600).reshape(600, 3)
    first = top.block_triples(triples, 0)
    assert (first[:8] == 0).all() and (first[8:] == triples[:256]).all()
    assert (top.block_triples(triples, 1) == triples[248:512]).all()


def test_invalid_words_are_skipped():
    words = np.arange(4 * 72).reshape(4, 72)
    triples = top.valid_triples(words, [True, False, False, True])
    assert (triples.reshape(-1) == np.concatenate([words[0], words[3]])).all()


def test_fec_word_order():
    assert top.fec_words([1, 2, 3, 4]) == [1 | (2 << 48) | (3 << 96)]
    assert top.fec_words([1, 2, 3, 4], overflow=True)[1] == 4


def test_update_applies_delay_blocks_later():
    _, received = channel.transmit(4, 12 * 256)
    settings = adaptive()
    result = top.run(received, commits=[(0, settings)], delay=DELAY)
    start = engine.commit(settings)
    assert all(state == start for state in result.states[:DELAY])
    assert result.states[DELAY] == engine.update(start, result.blocks[0].sums_word)
    assert result.states[DELAY + 1] == engine.update(result.states[DELAY], result.blocks[1].sums_word)


def test_commit_discards_earlier_sums():
    _, received = channel.transmit(4, 14 * 256)
    first, second = adaptive(), replace(adaptive(), angles=(3, 2, 1))
    result = top.run(received, commits=[(0, first), (6, second)], delay=DELAY)
    assert result.states[5] != engine.commit(first)
    assert all(state == engine.commit(second) for state in result.states[6:6 + DELAY])
    assert result.states[6 + DELAY] == engine.update(engine.commit(second), result.blocks[6].sums_word)
    assert [value >> 138 for value in (result.sets[0], result.sets[6])] == [1, 0]
