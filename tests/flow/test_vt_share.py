import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def run(netlist, limit):
    return subprocess.run([sys.executable, ROOT / "scripts/vt_share.py", "--limit", str(limit), netlist],
                          capture_output=True, text=True)


def test_refuses_a_netlist_over_the_limit():
    result = run(ROOT / "tests/cases/slvt_heavy.v", 32)
    assert result.returncode == 1
    assert "SLVT 50.0%" in result.stdout


def test_accepts_it_under_a_looser_limit():
    assert run(ROOT / "tests/cases/slvt_heavy.v", 50).returncode == 0


def test_fails_on_a_file_without_cells(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("module empty; endmodule\n")
    assert run(empty, 32).returncode == 1
