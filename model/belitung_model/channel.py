"""Synthetic Stokes channel: PAM4 on three streams, a fixed rotation, two-tap ISI and noise."""

import math

import numpy as np

from .arithmetic import LEVELS
from .tile import dfe_entries

# Rotation that the equalizer has to undo, in 1/256 turn (about 25, -20 and 15 degrees)
ANGLES = (18, -14, 11)
GAIN = 0.8
ISI = (0.25, -0.1, 0.05)
NOISE = 0.6


def _givens(j, k, angle):
    theta = 2 * math.pi * angle / 256
    matrix = np.eye(3)
    matrix[j, j] = matrix[k, k] = math.cos(theta)
    matrix[j, k] = -math.sin(theta)
    matrix[k, j] = math.sin(theta)
    return matrix


def equalizer_rotation(angles):
    alpha, beta, gamma = angles
    return _givens(0, 1, gamma) @ _givens(0, 2, beta) @ _givens(1, 2, alpha)


def table(isi=ISI):
    return tuple(tuple(dfe_entries(*isi)) for _ in range(3))


def transmit(seed, count, angles=ANGLES, gain=GAIN, isi=ISI, noise=NOISE):
    """Return (symbols 0..3, received 6-bit triples), both of shape (count, 3)."""
    generator = np.random.default_rng(seed)
    symbols = generator.integers(0, 4, size=(count + 2, 3))
    levels = np.asarray(LEVELS, dtype=float)[symbols]
    b1, b2, b12 = isi
    current, previous, older = levels[2:], levels[1:-1], levels[:-2]
    dispersed = current + b1 * previous + b2 * older + b12 * previous * older / 16
    channel = equalizer_rotation(angles).T
    received = gain * dispersed @ channel.T + generator.normal(0, noise, size=(count, 3))
    quantized = np.clip(np.floor(received + 0.5), -32, 31).astype(np.int64)
    return symbols[2:], quantized
