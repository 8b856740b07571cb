"""Bit-exact arithmetic of one tile over one block."""

from dataclasses import dataclass
from fractions import Fraction
import math

import numpy as np

from .arithmetic import LEVELS, gray, round_shift, saturate, sign, sign_code, slice_level

FFE_TAPS = 4
MAX_TAPS = 4
BLOCK_TRIPLES = 264
OVERLAP = 8
UNITS = 32
PLANES = ((1, 2), (0, 2), (0, 1))


@dataclass
class BlockResult:
    decisions: np.ndarray
    errors: np.ndarray
    units: list
    ffe_sums: np.ndarray
    rotation_sums: np.ndarray
    sums_word: int


def dfe_entries(b1, b2, b12=0):
    """Table entries T[h], h = 0..15, of one stream.

    The history is h = 4*d1 + d2, with d1 the previous decision and d2 the one before.
    Each entry is b1*A(d1) + b2*A(d2) + b12*A(d1)*A(d2)/16, with A = (-24, -8, 8, 24) the
    slicer levels, evaluated exactly, rounded half-up to an integer and saturated to 8 bits.
    b1, b2 and b12 are tap weights relative to the cursor and may be ints, floats or
    Fractions. The hardware only loads the finished table, so this is a convenience for
    tests and settings.
    """
    entries = []
    for history in range(16):
        level1 = LEVELS[history >> 2]
        level2 = LEVELS[history & 3]
        value = (Fraction(b1) * level1 + Fraction(b2) * level2
                 + Fraction(b12) * level1 * level2 / 16)
        entries.append(saturate(math.floor(value + Fraction(1, 2)), 8))
    return entries


def run_block(triples, rotation, taps, table, ffe_taps=FFE_TAPS):
    """Equalize one block of 264 triples (8 of overlap first) with one coefficient set."""
    x = np.asarray(triples, dtype=np.int64).reshape(BLOCK_TRIPLES, 3)
    matrix = np.asarray(rotation, dtype=np.int64)
    taps = np.asarray(taps, dtype=np.int64)

    # rotation
    rotated = saturate(round_shift(x @ matrix.T, 4), 7)

    # feed-forward, delay line starts at zero
    delayed = np.vstack([np.zeros((MAX_TAPS, 3), dtype=np.int64), rotated])
    total = np.zeros_like(rotated)
    for t in range(ffe_taps):
        total += taps[:, t] * delayed[MAX_TAPS - t:MAX_TAPS - t + BLOCK_TRIPLES]
    equalized = saturate(round_shift(total, 5), 8).tolist()

    # decision feedback
    decisions = np.zeros((BLOCK_TRIPLES, 3), dtype=np.int64)
    errors = np.zeros((BLOCK_TRIPLES, 3), dtype=np.int64)
    for s in range(3):
        entries = table[s]
        history = 0
        for n in range(BLOCK_TRIPLES):
            value = saturate(equalized[n][s] - entries[history], 8)
            decision = slice_level(value)
            decisions[n, s] = decision
            errors[n, s] = value - LEVELS[decision]
            history = (decision << 2) | (history >> 2)

    # correlation sums over the block's own symbols
    error_signs = sign(errors[OVERLAP:])
    delayed_signs = sign(delayed)
    ffe_sums = np.zeros((3, MAX_TAPS), dtype=np.int64)
    for t in range(ffe_taps):
        window = delayed_signs[MAX_TAPS + OVERLAP - t:MAX_TAPS + BLOCK_TRIPLES - t]
        ffe_sums[:, t] = (error_signs * window).sum(axis=0)
    rotated_signs = sign(rotated[OVERLAP:])
    rotation_sums = np.array([
        int((error_signs[:, j] * rotated_signs[:, k]).sum()
            - (error_signs[:, k] * rotated_signs[:, j]).sum())
        for j, k in PLANES])

    # sums word
    sums_word = 0
    for s in range(3):
        for t in range(ffe_taps):
            sums_word |= sign_code(ffe_sums[s, t]) << (2 * (4 * s + t))
    for p in range(3):
        sums_word |= sign_code(rotation_sums[p]) << (24 + 2 * p)

    # Gray units
    output = decisions[OVERLAP:]
    units = []
    for u in range(UNITS):
        unit = 0
        for q in range(8):
            for s in range(3):
                unit |= gray(int(output[8 * u + q, s])) << (6 * q + 2 * s)
        units.append(unit)

    return BlockResult(output, errors[OVERLAP:], units, ffe_sums, rotation_sums, sums_word)
