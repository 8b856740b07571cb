"""Fixed-point helpers shared by the tile and the engine."""

import numpy as np

LEVELS = (-24, -8, 8, 24)


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def round_shift(value, shift):
    """Round half-up, then drop `shift` fraction bits."""
    return (value + (1 << (shift - 1))) >> shift


def slice_level(value):
    if value < -16:
        return 0
    if value < 0:
        return 1
    if value < 16:
        return 2
    return 3


def sign(value):
    if isinstance(value, np.ndarray):
        return np.where(value < 0, -1, 1)
    return -1 if value < 0 else 1


def sign_code(total):
    """Two-bit code of a sum: 00 zero, 01 positive, 11 negative."""
    if total == 0:
        return 0
    return 1 if total > 0 else 3


def code_value(code):
    return {0: 0, 1: 1, 3: -1}[code]


def gray(decision):
    high = decision >> 1
    return (high << 1) | (high ^ (decision & 1))


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value
