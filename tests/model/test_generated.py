from pathlib import Path
import subprocess
import sys

import gen_trig_rom

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases"


def test_trig_rom_is_current():
    assert (ROOT / "rtl/top/eq_trig_rom.sv").read_text() == gen_trig_rom.render()


def test_case_files_name_their_generator():
    files = sorted(CASES.glob("*.hex"))
    assert files
    for path in files:
        assert path.read_text().startswith("// python3 model/gen_vectors.py ")
        assert path.stat().st_size < 1 << 20


def test_full_rate_case_is_current(tmp_path):
    command = CASES.joinpath("full_rate_fec.hex").read_text().splitlines()[0][3:].split()
    subprocess.run([sys.executable, *command[1:], "--output", str(tmp_path)], cwd=ROOT, check=True)
    for path in tmp_path.iterdir():
        assert path.read_text() == (CASES / path.name).read_text(), path.name
