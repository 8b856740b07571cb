import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_top_floorplan"
LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def run_check(def_name):
    command = [sys.executable, str(ROOT / "scripts" / "check_top_floorplan.py"),
               "--def", str(CASES / def_name), "--config", str(CASES / "config.mk"),
               "--lef", str(LEF / "asap7_tech_1x_201209.lef"),
               "--lef", str(LEF / "asap7sc7p5t_28_L_1x_220121a.lef"),
               "--lef", str(CASES / "tile.lef")]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_top_passes():
    result = run_check("placed_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "30 crossings at zero offset" in result.stdout


def test_tile_off_its_column_fails():
    result = run_check("placed_tile_off_column.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: u_tile_5 is not in line with u_tile_4" in result.stdout
    assert "FAIL: u_tile_4/feed_n_out[0] is +0.048 um off u_tile_5/feed_s_in[0]" in result.stdout
