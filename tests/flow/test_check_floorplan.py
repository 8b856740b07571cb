import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_floorplan"
LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def run_check(def_name):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--def", str(CASES / def_name), "--config", str(CASES / "config.mk"),
               "--limits", str(ROOT / "signoff" / "eq_tile.limits.toml"),
               "--lef", str(LEF / "asap7_tech_1x_201209.lef"),
               "--lef", str(LEF / "asap7sc7p5t_28_L_1x_220121a.lef")]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_block_passes():
    result = run_check("placed_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 chains of 2 to 2 flops" in result.stdout


def test_north_pin_off_its_partner_fails():
    result = run_check("placed_pin_off_partner.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: scan_up_out[0] is +0.480 um off scan_up_in[0]" in result.stdout
