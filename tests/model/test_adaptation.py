from dataclasses import replace

import numpy as np

from belitung_model import channel, engine, top

BLOCKS = 600


def error_rates(seed):
    symbols, received = channel.transmit(seed, 256 * BLOCKS)
    settings = replace(engine.Settings(), table=channel.table(), step_rot=1, step_ffe=1,
                       rot_en=True, ffe_en=True)
    result = top.run(received, commits=[(0, settings)])
    rates = [np.mean(block.decisions != symbols[256 * n:256 * (n + 1)])
             for n, block in enumerate(result.blocks)]
    return float(np.mean(rates[:50])), float(np.mean(rates[-100:])), result.states[-1]


def test_adaptation_converges():
    start, end, state = error_rates(7)
    print(f"decision error rate {start:.4f} in blocks 0-49, {end:.5f} in blocks "
          f"{BLOCKS - 100}-{BLOCKS - 1}, angles {state.coarse_angles}, "
          f"main taps {[row[0] for row in state.coarse_taps]}")
    assert start > 0.2
    assert end < 0.002
    # the angles track the channel's to within one LSB of the coarse angle
    for angle, target in zip(state.coarse_angles, channel.ANGLES):
        assert min((angle - target) % 256, (target - angle) % 256) <= 1


def test_whole_lsb_steps_limit_cycle(monkeypatch):
    monkeypatch.setattr(engine, "FRACTION_BITS", 0)
    monkeypatch.setattr(engine, "ANGLE_TURN", 256)
    start, end, _ = error_rates(7)
    print(f"whole-LSB steps: decision error rate {start:.4f} at the start, {end:.4f} at the end")
    assert end > 0.1
