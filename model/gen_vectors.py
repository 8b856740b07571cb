#!/usr/bin/env python3
"""Write testbench vectors for one scenario into tests/cases/."""

import argparse
import os
from dataclasses import replace
from pathlib import Path
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
sys.path.insert(0, str(Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

from belitung_model import channel, schedule, top  # noqa: E402
from belitung_model.arithmetic import to_unsigned  # noqa: E402
from belitung_model.engine import Settings  # noqa: E402
from belitung_model.registers import register_writes  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CYCLES = 3000
SCENARIOS = {
    "full_rate": lambda cycle: True,
    "line_rate": lambda cycle: cycle % 24 != 23,
}


def adaptive_settings():
    return replace(Settings(), table=channel.table(), step_rot=1, step_ffe=1,
                   rot_en=True, ffe_en=True)


def input_word(triples):
    value = 0
    for i, triple in enumerate(triples):
        for s, sample in enumerate(triple):
            value |= to_unsigned(int(sample), 6) << (18 * i + 6 * s)
    return value


def write_hex(path, header, values, digits):
    lines = header + [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def generate(scenario, seed, output):
    valid = [SCENARIOS[scenario](cycle) for cycle in range(CYCLES)]
    words = sum(valid)
    _, received = channel.transmit(seed, 24 * words)
    filler = np.random.default_rng(seed + 1).integers(-32, 32, size=(CYCLES, 24, 3))
    stream = filler.copy()
    stream[np.asarray(valid)] = received.reshape(words, 24, 3)

    timeline = schedule.simulate(valid)
    assert timeline.overflow_cycle is None
    settings = adaptive_settings()
    result = top.run(received, commits=[(0, settings)], blocks=timeline.stored_blocks)

    command = f"// python3 model/gen_vectors.py --scenario {scenario} --seed {seed}"
    inputs = [(int(flag) << 432) | input_word(stream[cycle]) for cycle, flag in enumerate(valid)]
    writes = [(address << 32) | data for address, data in register_writes(settings)]
    write_hex(output / f"{scenario}_input.hex",
              [command, f"// {CYCLES} cycles of {{adc_valid, adc_data}}"], inputs, 109)
    write_hex(output / f"{scenario}_registers.hex",
              [command, f"// {len(writes)} register writes {{address[15:0], data[31:0]}}, in order"],
              writes, 12)
    write_hex(output / f"{scenario}_fec.hex",
              [command, f"// {len(result.fec_words)} fec_data words in order, "
                        f"{timeline.stored_blocks} blocks"],
              result.fec_words, 36)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenario", choices=sorted(SCENARIOS), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=Path, default=ROOT / "tests/cases")
    arguments = parser.parse_args()
    generate(arguments.scenario, arguments.seed, arguments.output)


if __name__ == "__main__":
    main()
