"""Adaptation engine: settings, sign-sign update, matrix and broadcast contents."""

from dataclasses import dataclass, field, replace
import math

from .arithmetic import code_value, round_shift, saturate, to_unsigned
from .tile import FFE_TAPS, MAX_TAPS

SET_TAPS_LSB = 54
SET_BANK = 138

# The engine adapts below the coefficient LSB. With the update D blocks late, one
# coefficient LSB per block makes the loop limit-cycle, so one step is 1/16 LSB.
FRACTION_BITS = 4
ANGLE_TURN = 256 << FRACTION_BITS


def _default_taps():
    return tuple(tuple(32 if t == 0 else 0 for t in range(MAX_TAPS)) for _ in range(3))


def _default_table():
    return tuple(tuple(0 for _ in range(16)) for _ in range(3))


@dataclass(frozen=True)
class Settings:
    angles: tuple = (0, 0, 0)
    taps: tuple = field(default_factory=_default_taps)
    table: tuple = field(default_factory=_default_table)
    step_rot: int = 0
    step_ffe: int = 0
    rot_en: bool = False
    ffe_en: bool = False


def _round_half_up(value):
    return math.floor(value + 0.5)


TRIG = tuple((_round_half_up(64 * math.cos(2 * math.pi * a / 256)),
              _round_half_up(64 * math.sin(2 * math.pi * a / 256))) for a in range(256))


def givens(j, k, angle):
    cosine, sine = TRIG[angle]
    matrix = [[64 if row == column else 0 for column in range(3)] for row in range(3)]
    matrix[j][j] = cosine
    matrix[j][k] = -sine
    matrix[k][j] = sine
    matrix[k][k] = cosine
    return matrix


def _product(left, right):
    return [[sum(left[i][m] * right[m][k] for m in range(3)) for k in range(3)] for i in range(3)]


def rotation_matrix(angles):
    """Q4 matrix Gz(gamma) * Gy(beta) * Gx(alpha), exact in Q18 before rounding."""
    alpha, beta, gamma = angles
    inner = _product(givens(0, 2, beta), givens(1, 2, alpha))
    exact = _product(givens(0, 1, gamma), inner)
    return [[saturate(round_shift(value, 14), 6) for value in row] for row in exact]


@dataclass(frozen=True)
class EngineState:
    """Adapted values with FRACTION_BITS below the coefficient LSB."""
    settings: Settings
    angles: tuple
    taps: tuple

    @property
    def coarse_angles(self):
        return tuple(angle >> FRACTION_BITS for angle in self.angles)

    @property
    def coarse_taps(self):
        return tuple(tuple(tap >> FRACTION_BITS for tap in row) for row in self.taps)


def commit(settings):
    """Engine state at the first block of a commit; the fractions start at zero."""
    return EngineState(settings,
                       tuple(angle << FRACTION_BITS for angle in settings.angles),
                       tuple(tuple(tap << FRACTION_BITS for tap in row) for row in settings.taps))


def update(state, sums_word, ffe_taps=FFE_TAPS):
    """Apply one block's sums word, one step in units of the fraction LSB."""
    settings = state.settings
    angles = list(state.angles)
    if settings.rot_en:
        for p in range(3):
            direction = code_value((sums_word >> (24 + 2 * p)) & 3)
            angles[p] = (angles[p] + settings.step_rot * direction) % ANGLE_TURN
    taps = [list(row) for row in state.taps]
    if settings.ffe_en:
        for s in range(3):
            for t in range(ffe_taps):
                direction = code_value((sums_word >> (2 * (4 * s + t))) & 3)
                taps[s][t] = saturate(taps[s][t] - settings.step_ffe * direction, 7 + FRACTION_BITS)
    return replace(state, angles=tuple(angles), taps=tuple(tuple(row) for row in taps))


def pack_set(angles, taps, bank, ffe_taps=FFE_TAPS):
    """192-bit coefficient set of a block from 8-bit angles and 7-bit taps."""
    value = 0
    for j, row in enumerate(rotation_matrix(angles)):
        for k, coefficient in enumerate(row):
            value |= to_unsigned(coefficient, 6) << (6 * (3 * j + k))
    for s in range(3):
        for t in range(ffe_taps):
            value |= to_unsigned(taps[s][t], 7) << (SET_TAPS_LSB + 7 * (4 * s + t))
    value |= bank << SET_BANK
    return value


def set_words(coefficient_set):
    return [(coefficient_set >> (64 * i)) & ((1 << 64) - 1) for i in range(3)]


def table_words(table, bank):
    """Six (index, data) table words for one bank."""
    entries = [table[e // 16][e % 16] for e in range(48)]
    words = []
    for w in range(6):
        data = 0
        for slot in range(8):
            data |= to_unsigned(entries[8 * w + slot], 8) << (8 * slot)
        words.append(((bank << 3) | w, data))
    return words
