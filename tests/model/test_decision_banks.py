from belitung_model.schedule import TILES

SLOT_CYCLES = 11
UNITS = 32


def unit_done(unit):
    return (8 * unit + 15) // 3


def collisions(round_trip):
    """Pairs of tiles, slots 1 to 7 apart, that write one decision bank in one cycle.

    Unit U = 32n + u goes to bank U mod 8 = u mod 8 whatever the block, and the constant
    part of the latency is the same for every tile, so it drops out.
    """
    found = []
    for first in range(TILES):
        for gap in range(1, TILES):
            second = (first + gap) % TILES
            for unit in range(UNITS):
                write = unit_done(unit) + round_trip(first)
                for other in range(unit % 8, UNITS, 8):
                    if SLOT_CYCLES * gap + unit_done(other) + round_trip(second) == write:
                        found.append((first, gap, unit, other))
    return found


def test_equal_columns_with_two_stages_per_row():
    assert collisions(lambda tile: 2 * (tile % 4)) == []


def test_one_stage_per_row_collides():
    found = collisions(lambda tile: tile % 4)
    print(f"round trip r: {len(found)} collisions, first {found[0]}")
    assert found


def test_extra_stage_in_one_column_collides():
    found = collisions(lambda tile: 2 * (tile % 4) + tile // 4)
    print(f"east column one stage longer: {len(found)} collisions, first {found[0]}")
    assert found
