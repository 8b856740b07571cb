"""Fixed latencies of the top's schedule in core cycles, as the RTL has them."""

SLOT_CYCLES = 11
WORDS_PER_BLOCK = 88
FEED_WORDS = 2048

# Feeder and slot scheduler
# Cycle 0 is the first cycle in which adc_valid is taken, and slot s starts in cycle
# 11*s + SLOT_OFFSET. A block starts in its slot's first cycle and reads word w in
# cycle start + READ_OFFSET + w. An input word taken in cycle A is checked for overrun
# in cycle A + CHECK_STAGES and written at the end of cycle A + INPUT_STAGES.
INPUT_STAGES = 2
CHECK_STAGES = 1
SLOT_OFFSET = 0
READ_OFFSET = 3
RAM_READ_LATENCY = 1

# Lanes and tile
LANE_OUT_STAGES = 1
TILE_LATENCY = 10
LANE_IN_STAGES = 1

# Adaptation engine
# A sums word is seen by the engine two cycles after the collector's lane register and is
# in its buffer one cycle later; the candidate then takes ENGINE_PRECOMPUTE cycles.
SUMS_STAGES = 2
ENGINE_PRECOMPUTE = 11
SET_SEND_DELAY = 3
BROADCAST_STAGES = 1

# Derived from the values above by the tests
D = 13
FULL_RATE_OVERFLOW_CYCLE = 4610
FULL_RATE_LAST_START_CYCLE = 4763
