from belitung_model import channel, schedule, timing, top


def test_full_rate_overflow_cycle():
    timeline = schedule.simulate([True] * 6000)
    print(f"full rate: input cycle {timeline.overflow_cycle} is the first refused, "
          f"{timeline.stored_blocks} blocks stored")
    assert timeline.overflow_cycle == timing.FULL_RATE_OVERFLOW_CYCLE
    assert timeline.stored_blocks == 24 * timeline.overflow_cycle // 256
    assert len(timeline.starts) == timeline.stored_blocks


def test_line_rate_never_overflows():
    timeline = schedule.simulate([cycle % 24 != 23 for cycle in range(30000)])
    assert timeline.overflow_cycle is None


def test_dropped_block_units_are_zero():
    _, received = channel.transmit(3, 3 * 256)
    result = top.run(received, blocks=2, overflow=True)
    assert len(result.fec_words) == 22
    last = result.fec_words[-1]
    assert last & ((1 << 48) - 1) == result.blocks[1].units[31]
    assert last >> 48 == 0
    assert top.run(received, blocks=2).fec_words == result.fec_words[:21]
