import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "check_routed_top"
LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def run_check(def_name):
    command = [sys.executable, str(ROOT / "scripts" / "check_routed_top.py"),
               "--def", str(CASES / def_name),
               "--lef", str(LEF / "asap7_tech_1x_201209.lef"),
               "--lef", str(LEF / "asap7sc7p5t_28_L_1x_220121a.lef"),
               "--lef", str(CASES / "tile.lef")]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_good_top_passes():
    result = run_check("routed_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "6 crossings found, 6 joined pin to pin" in result.stdout
    assert "0 signal shapes over tiles" in result.stdout


def test_signal_over_tiles_fails():
    result = run_check("routed_over_tile.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: net spare_net: M7 wire (0.484 13.484) (23.516 13.516) lies over u_tile_1" in result.stdout
    assert "FAIL: net spare_net: M7 wire (0.484 13.484) (23.516 13.516) lies over u_tile_3" in result.stdout
    assert "FAIL: net spare_net: V6 of via VIA67" in result.stdout
    assert "lies over u_tile_0, inside it (10.788 6.488) (10.904 6.512)" in result.stdout
    assert "(6 signal shapes over tiles, 0 of 6 crossings not joined)" in result.stdout


def test_jogged_crossing_fails():
    result = run_check("routed_jog.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "(net cross_feed_west, x 2.000): M5 wire (1.988 9.788) (2.212 9.812) leaves the pins' column" \
        in result.stdout
    assert "(net cross_decision_west, x 3.000): leaves M5 through M4 wire x1, VIA45 x2" in result.stdout
    assert "2 of 6 crossings not joined" in result.stdout


def test_offset_crossing_fails():
    result = run_check("routed_offset.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL: u_tile_2/feed_n_out[0] to u_tile_3/feed_s_in[0] (net cross_feed_east, x 22.000): " \
           "u_tile_3/feed_s_in[0] is +0.048 um off" in result.stdout
    assert "3 of 6 crossings not joined" in result.stdout


def test_unrouted_or_missing_crossing_fails():
    result = run_check("routed_unrouted.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "(net cross_bc_east, x 20.000): not routed" in result.stdout
    assert "FAIL: u_tile_2/dec_n_in[0] is on no net" in result.stdout
    assert "6 crossings found, 4 joined pin to pin" in result.stdout


def test_buffered_crossing_fails():
    result = run_check("routed_buffered.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "joined through crossing_buffer (BUFx2_ASAP7_75t_L)" in result.stdout


def test_unreadable_wiring_fails():
    result = run_check("routed_unreadable.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "via SHIELDED is defined neither in the DEF nor in the LEF" in result.stdout
    assert "routed top check: FAIL (not run)" in result.stdout


def test_missing_def_fails():
    result = run_check("missing.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "routed top check: FAIL (not run)" in result.stdout


def test_report_keeps_every_fault(tmp_path):
    report = tmp_path / "routed_top.rpt"
    command = [sys.executable, str(ROOT / "scripts" / "check_routed_top.py"),
               "--def", str(CASES / "routed_over_tile.def"),
               "--lef", str(LEF / "asap7_tech_1x_201209.lef"),
               "--lef", str(LEF / "asap7sc7p5t_28_L_1x_220121a.lef"),
               "--lef", str(CASES / "tile.lef"), "--report", str(report), "--show", "1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "5 more faults in" in result.stdout
    assert report.read_text().count("FAIL: net ") == 6
