import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases/footprint"


def run(lef, pins="pins.csv"):
    return subprocess.run([sys.executable, ROOT / "scripts/footprint.py", "--lef", f"{CASES / 'block.lef'}={CASES / lef}",
                           "--pins", f"{CASES / 'pins.csv'}={CASES / pins}"], capture_output=True, text=True)


def test_same_footprint_passes():
    result = run("block.lef")
    assert result.returncode == 0
    assert "footprint: PASS" in result.stdout


def test_antenna_figures_are_not_the_footprint():
    assert run("block_antenna.lef").returncode == 0


def test_a_moved_pin_fails():
    result = run("block_moved.lef")
    assert result.returncode == 1
    assert "pin clk differs" in result.stdout


def test_another_size_fails():
    result = run("block_taller.lef")
    assert result.returncode == 1
    assert "SIZE 10 BY 5.27" in result.stdout


def test_a_moved_pin_in_the_table_fails():
    result = run("block.lef", "pins_moved.csv")
    assert result.returncode == 1
    assert "block data_out differs" in result.stdout


def test_a_missing_file_fails():
    result = run("absent.lef")
    assert result.returncode == 1
    assert "footprint: FAIL" in result.stdout
