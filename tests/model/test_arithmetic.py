from dataclasses import replace
from fractions import Fraction

import numpy as np

from belitung_model import engine, registers
from belitung_model.arithmetic import gray, round_shift, saturate, sign, sign_code, slice_level
from belitung_model.tile import FFE_TAPS, dfe_entries, run_block

ZERO_TABLE = [[0] * 16] * 3
UNIT_TAPS = [[32, 0, 0, 0]] * 3


def test_round_half_up():
    assert [round_shift(value, 4) for value in (7, 8, 24, -8, -9, -24, -25)] == [0, 1, 2, 0, -1, -1, -2]


def test_saturation_corners():
    assert [saturate(value, 7) for value in (63, 64, -64, -65)] == [63, 63, -64, -64]
    assert list(saturate(np.array([200, -200]), 8)) == [127, -128]


def test_slicer_thresholds():
    assert [slice_level(value) for value in (-17, -16, -1, 0, 15, 16)] == [0, 1, 1, 2, 2, 3]


def test_gray_code():
    assert [gray(decision) for decision in range(4)] == [0, 1, 3, 2]


def test_sign_at_zero():
    assert sign(0) == 1
    assert [sign_code(total) for total in (0, 5, -5)] == [0, 1, 3]


def test_zero_line_counts_zero_as_positive():
    result = run_block(np.zeros((264, 3)), engine.rotation_matrix((0, 0, 0)), UNIT_TAPS, ZERO_TABLE)

    # every decision is level 2 (Gray 11), the error -8 against r = 0 counts as positive
    assert result.units == [(1 << 48) - 1] * 32
    assert (result.ffe_sums[:, :FFE_TAPS] == -256).all()
    assert (result.rotation_sums == 0).all()
    ffe_negative = sum(3 << (2 * (4 * s + t)) for s in range(3) for t in range(FFE_TAPS))
    assert result.sums_word == ffe_negative


def test_rotation_and_ffe_saturate():
    rotation = [[31] * 3] * 3
    taps = [[63, 63, 63, 0]] * 3
    result = run_block(np.full((264, 3), -32), rotation, taps, ZERO_TABLE)
    assert (result.decisions == 0).all()
    assert (result.errors == -128 + 24).all()


def test_zero_angles_give_scaled_identity():
    assert engine.rotation_matrix((0, 0, 0)) == [[16, 0, 0], [0, 16, 0], [0, 0, 16]]
    assert engine.rotation_matrix((64, 0, 0)) == [[16, 0, 0], [0, 0, -16], [0, 16, 0]]


def test_trig_table_corners():
    assert [engine.TRIG[angle] for angle in (0, 64, 128, 192)] == [(64, 0), (0, 64), (-64, 0), (0, -64)]
    assert max(abs(value) for pair in engine.TRIG for value in pair) == 64


def test_table_entries_round_and_saturate():
    entries = dfe_entries(Fraction(1, 48), 0)
    assert [entries[4 * d1] for d1 in range(4)] == [0, 0, 0, 1]
    assert dfe_entries(6, 0)[12] == 127
    assert dfe_entries(6, 0)[0] == -128
    assert dfe_entries(0.25, -0.1, 0.05)[4 * 3 + 0] == 7


def test_set_and_table_packing():
    settings = engine.commit(engine.Settings())
    value = engine.pack_set(settings.coarse_angles, settings.coarse_taps, 1)
    assert value & 0x3F == 16
    assert (value >> 54) & 0x7F == 32
    assert (value >> 138) & 1 == 1
    assert value >> 139 == 0
    assert len(engine.set_words(value)) == 3

    table = [[16 * s + h for h in range(16)] for s in range(3)]
    words = engine.table_words(table, 1)
    assert [index for index, _ in words] == [8, 9, 10, 11, 12, 13]
    index, data = words[21 // 8]
    assert (data >> (8 * (21 % 8))) & 0xFF == 21


def test_update_signs_and_limits():
    settings = replace(engine.Settings(), angles=(255, 0, 0), taps=((63, -64, 0, 0),) * 3,
                       step_rot=1, step_ffe=1, rot_en=True, ffe_en=True)
    state = engine.commit(settings)

    # rotation planes positive, tap 0 negative and tap 1 positive, for every stream
    word = sum(1 << (24 + 2 * p) for p in range(3))
    word |= sum((3 << (2 * 4 * s)) | (1 << (2 * (4 * s + 1))) for s in range(3))
    for _ in range(16):
        state = engine.update(state, word)
    assert state.coarse_angles == (0, 1, 1)
    assert state.coarse_taps[0][:2] == (63, -64)
    assert state.taps[0][:2] == (63 * 16 + 15, -64 * 16)


def test_control_register_fields():
    settings = replace(engine.Settings(), step_rot=5, step_ffe=3, rot_en=True)
    assert registers.control_word(settings) == 0x351
