"""Fixed latencies of the top's schedule in core cycles (planned values until the RTL sets them)."""

SLOT_CYCLES = 11
WORDS_PER_BLOCK = 88
FEED_WORDS = 2048

# Feeder and slot scheduler
# Cycle 0 is the first cycle in which adc_valid is taken, and slot s starts in cycle
# 11*s + SLOT_OFFSET. A block starts in its slot's first cycle and reads word w in
# cycle start + READ_OFFSET + w.
INPUT_STAGES = 2
SLOT_OFFSET = 0
READ_OFFSET = 1
RAM_READ_LATENCY = 1

# Lanes and tile
LANE_OUT_STAGES = 1
TILE_LATENCY = 10
LANE_IN_STAGES = 1

# Adaptation engine
SUMS_STAGES = 1
ENGINE_PRECOMPUTE = 8
SET_SEND_DELAY = 2
BROADCAST_STAGES = 1

# Derived from the values above by the tests
D = 13
FULL_RATE_OVERFLOW_CYCLE = 4706
