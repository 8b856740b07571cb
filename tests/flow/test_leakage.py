import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE = ROOT / "tests/cases/leakage"


def run(*arguments):
    return subprocess.run([sys.executable, ROOT / "scripts/leakage.py", *map(str, arguments)],
                          capture_output=True, text=True)


def row(stdout, name):
    """SLVT, LVT, RVT and total in uW, then the count of cells"""
    return next(line.split()[-5:] for line in stdout.splitlines() if line.startswith(name))


def test_splits_the_cells_by_kind_and_threshold():
    result = run(CASE / "before.tsv")
    assert result.returncode == 0, result.stdout
    assert row(result.stdout, "flop") == ["0.0000", "0.0100", "0.0000", "0.0100", "4"]
    assert row(result.stdout, "clock tree") == ["0.0000", "0.0030", "0.0000", "0.0030", "2"]
    assert row(result.stdout, "hold buffer") == ["0.0000", "0.0000", "0.0001", "0.0001", "1"]
    assert row(result.stdout, "spare") == ["0.0000", "0.0010", "0.0000", "0.0010", "1"]
    assert row(result.stdout, "other") == ["0.0100", "0.0020", "0.0000", "0.0120", "4"]


def test_leaves_the_macros_out_of_the_total():
    result = run(CASE / "before.tsv")
    assert row(result.stdout, "total") == ["0.0100", "0.0160", "0.0001", "0.0261", "12"]
    assert "macro, not counted: 1 of fakeregfile_128x64, 128.900 uW" in result.stdout
    assert "macro, not counted: 1 of eq_tile" in result.stdout


def test_gives_the_change_against_a_baseline():
    result = run(CASE / "after.tsv", "--baseline", CASE / "before.tsv", "--max-pct", -20)
    assert result.returncode == 0, result.stdout
    assert "0.0261 -> 0.0106 uW (-59.6%), limit -20.0%: ok" in result.stdout


def test_fails_a_reduction_short_of_the_limit():
    result = run(CASE / "after.tsv", "--baseline", CASE / "before.tsv", "--max-pct", -60)
    assert result.returncode == 1
    assert "short of the reduction" in result.stdout


def test_fails_on_a_missing_file(tmp_path):
    result = run(tmp_path / "instances.tsv")
    assert result.returncode == 1
    assert "No such file" in result.stdout


def test_fails_on_a_line_it_cannot_read(tmp_path):
    table = tmp_path / "instances.tsv"
    lines = (CASE / "before.tsv").read_text().splitlines()
    lines[3] = lines[3].replace("1e-10", "n/a")
    table.write_text("\n".join(lines) + "\n")
    result = run(table)
    assert result.returncode == 1
    assert f"{table}:4:" in result.stdout


def test_fails_on_a_cell_of_another_kit(tmp_path):
    table = tmp_path / "instances.tsv"
    text = (CASE / "before.tsv").read_text().replace("FAx1_ASAP7_75t_L", "sky130_fd_sc_hd__fa_1")
    table.write_text(text)
    result = run(table)
    assert result.returncode == 1
    assert "neither a standard cell nor a known macro" in result.stdout
