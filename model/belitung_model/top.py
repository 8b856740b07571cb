"""Transaction model of the top: blocks, adaptation in started blocks, FEC words."""

from dataclasses import dataclass

import numpy as np

from . import timing
from .engine import Settings, commit, pack_set, rotation_matrix, update
from .tile import BLOCK_TRIPLES, FFE_TAPS, OVERLAP, run_block

BLOCK_SYMBOLS = 256
WORD_TRIPLES = 24


@dataclass
class TopResult:
    blocks: list
    states: list
    sets: list
    fec_words: list


def valid_triples(words, valid):
    """Triples of the valid input words in arrival order, shape (count, 3)."""
    words = np.asarray(words, dtype=np.int64).reshape(len(valid), WORD_TRIPLES, 3)
    return words[np.asarray(valid, dtype=bool)].reshape(-1, 3)


def block_triples(triples, n):
    """The 264 triples that block n sees; block 0's overlap is zero."""
    start = BLOCK_SYMBOLS * n - OVERLAP
    if start >= 0:
        return triples[start:start + BLOCK_TRIPLES]
    return np.vstack([np.zeros((-start, 3), dtype=np.int64), triples[:start + BLOCK_TRIPLES]])


def fec_words(units, overflow=False):
    """Output words of three units each; after an overflow the last word is padded with zeros."""
    units = list(units)
    if overflow and len(units) % 3:
        units += [0] * (3 - len(units) % 3)
    return [units[i] | (units[i + 1] << 48) | (units[i + 2] << 96)
            for i in range(0, len(units) - 2, 3)]


def run(triples, commits=(), blocks=None, overflow=False, delay=timing.D, ffe_taps=FFE_TAPS):
    """Run every stored block.

    commits is a list of (first block N, Settings). A commit replaces the engine state from
    block N on, and only blocks from N on feed updates. The update from block m applies from
    block m + delay. The reset defaults act as commit 0 (table bank 0), and commit i selects
    bank i mod 2.
    """
    triples = np.asarray(triples, dtype=np.int64)
    if blocks is None:
        blocks = len(triples) // BLOCK_SYMBOLS
    pending = sorted(commits, key=lambda entry: entry[0])
    results, states, sets = [], [], []
    state, base, bank, number = commit(Settings()), 0, 0, 0
    for n in range(blocks):
        while number < len(pending) and pending[number][0] <= n:
            base, state = n, commit(pending[number][1])
            number += 1
            bank = number % 2
        if n - delay >= base:
            state = update(state, results[n - delay].sums_word, ffe_taps)
        angles, taps = state.coarse_angles, state.coarse_taps
        states.append(state)
        sets.append(pack_set(angles, taps, bank, ffe_taps))
        results.append(run_block(block_triples(triples, n), rotation_matrix(angles), taps,
                                 state.settings.table, ffe_taps))
    units = [unit for result in results for unit in result.units]
    return TopResult(results, states, sets, fec_words(units, overflow))

