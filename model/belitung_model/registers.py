"""Register map of the configuration port."""

from .arithmetic import to_unsigned
from .tile import FFE_TAPS

ID = 0x000
CTRL = 0x001
ANGLES = 0x002
COMMIT = 0x003
STATUS = 0x008
COMMIT_BLOCK = 0x009
BLOCKS_STARTED = 0x00A
ANGLES_NOW = 0x00B
TAP_BASE = 0x010
TABLE_BASE = 0x040

ID_VALUE = 0x42455130


def control_word(settings):
    return (int(settings.rot_en) | (int(settings.ffe_en) << 1)
            | (settings.step_rot << 4) | (settings.step_ffe << 8))


def angles_word(angles):
    return angles[0] | (angles[1] << 8) | (angles[2] << 16)


def register_writes(settings, ffe_taps=FFE_TAPS):
    """Writes that load every committed field, then the commit."""
    writes = [(CTRL, control_word(settings)), (ANGLES, angles_word(settings.angles))]
    for s in range(3):
        for t in range(ffe_taps):
            writes.append((TAP_BASE + 4 * s + t, to_unsigned(settings.taps[s][t], 7)))
    for s in range(3):
        for h in range(16):
            writes.append((TABLE_BASE + 16 * s + h, to_unsigned(settings.table[s][h], 8)))
    writes.append((COMMIT, 0))
    return writes
