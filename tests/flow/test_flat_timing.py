import json
import sys

from check_run import CASES, PLATFORM, run, tool_command

CASE = CASES / "flat_timing"
LIBRARIES = {
    "ss": ["asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"],
    "ff": ["asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz"],
}
# pair.v runs up one column through both copies of stage.v, turns in the upper one and comes back down:
# first (strip) -> u_stage_0 -> u_stage_1 -> u_stage_1 -> u_stage_0 -> second (strip)
UP = "tile_to_tile.column0.up"
DOWN = "tile_to_tile.column0.down"


def flat(tmp_path, top_spef="pair.spef", partition_spef="stage.spef", floorplan="pair.def", timer=None, extra=()):
    arguments = ["--timer", timer or tool_command("timer"), "--top", "pair", "--top-netlist", CASE / "pair.v",
                 "--top-spef", CASE / top_spef, "--partition", "stage", "--partition-netlist", CASE / "stage.v",
                 "--partition-spef", CASE / partition_spef, "--floorplan", CASE / floorplan,
                 "--sdc", f"func={CASE / 'pair.sdc'}", "--corners", "ss,ff", "--skew-limit", "100",
                 "--threads", "1", "--out", tmp_path, *extra]
    for corner, names in LIBRARIES.items():
        arguments += [item for name in names for item in ("--liberty", f"{corner}={PLATFORM / 'lib/NLDM' / name}")]
    return run("flat_timing.py", *arguments)


def rows(tmp_path):
    """(class, corner, side) -> row of the class table that the run wrote"""
    document = json.loads((tmp_path / "classes.json").read_text())
    return {(row["class"], row["corner"], row["side"]): row for row in document["rows"]}


def table_line(stdout, name):
    return next(line for line in stdout.splitlines() if line.split()[:1] == [name])


def test_passes_with_both_copies_annotated(tmp_path):
    result = flat(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "flat skew and timing: PASS" in result.stdout
    found = rows(tmp_path)
    # Every class of the floorplan, at both corners and on both sides
    for name in (UP, DOWN, "strip_to_tile.row0", "tile_to_strip.row0", "inside_tile"):
        for corner in ("ss", "ff"):
            for side in ("setup", "hold"):
                row = found[(name, corner, side)]
                assert row["paths"] and row["worst"] > 0, row
    assert found[(UP, "ss", "setup")]["start"] == "u_stage_0/up_register/QN"
    assert found[(UP, "ss", "setup")]["end"] == "u_stage_1/up_register/D"
    assert found[(DOWN, "ff", "hold")]["start"] == "u_stage_1/dn_register/QN"
    assert found[(DOWN, "ff", "hold")]["end"] == "u_stage_0/dn_register/D"
    # The strip has no register-to-register path here, which the table says
    assert table_line(result.stdout, "inside_strip").split()[1:] == ["no", "paths"] * 4
    assert (tmp_path / "classes.txt").read_text().startswith("worst slack by class")


def test_long_wire_inside_one_copy_fails_setup_at_both_corners(tmp_path):
    result = flat(tmp_path, partition_spef="stage_long_wire.spef")
    assert result.returncode == 1
    # The wire slows the up hop of each copy: the hop between the copies and the turn inside the upper one
    for corner in ("ss", "ff"):
        assert f"FAIL func {corner} setup {UP}: worst slack -" in result.stdout
        assert f"FAIL func {corner} setup inside_tile: worst slack -" in result.stdout
    assert DOWN + ":" not in result.stdout
    assert " hold " not in "\n".join(line for line in result.stdout.splitlines() if line.startswith("FAIL"))


def test_slow_tap_fails_hold_at_ss_only_in_its_class(tmp_path):
    # The tap of row 1 drives a heavy load, which slows it more at SS, while the hop up to row 1 is a thin
    # wire that is as slow at both corners: hold into row 1 fails at SS and holds at FF
    result = flat(tmp_path, top_spef="pair_slow_tap.spef", extra=["--checks", "timing"])
    assert result.returncode == 1
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert len(failures) == 1, result.stdout
    assert failures[0].startswith(f"FAIL func ss hold {UP}: worst slack -")
    assert "u_stage_0/up_register/QN to u_stage_1/up_register/D" in failures[0]
    found = rows(tmp_path)
    assert found[(UP, "ss", "hold")]["worst"] < 0 < found[(UP, "ff", "hold")]["worst"]
    assert found[(UP, "ss", "hold")]["under_margin"] == 1
    assert all(row["worst"] >= 0 for key, row in found.items() if row["paths"] and key != (UP, "ss", "hold"))


def test_other_combinations_get_classes_of_their_own(tmp_path):
    # u_stage_0 in the west column at row 1, u_stage_1 in the east one at row 0
    result = flat(tmp_path, floorplan="pair_columns.def")
    assert result.returncode == 0, result.stdout
    assert "tiles: west row 1 u_stage_0; east row 0 u_stage_1" in result.stdout
    found = rows(tmp_path)
    for name in ("tile_to_tile.west_to_east", "tile_to_tile.east_to_west", "strip_to_tile.row1",
                 "tile_to_strip.row1"):
        assert found[(name, "ss", "setup")]["paths"], name
    assert table_line(result.stdout, "strip_to_tile.row0").split()[1:] == ["no", "paths"] * 4


def test_missing_class_report_fails(tmp_path):
    timer = f"{sys.executable} {CASE / 'lose_class.py'} drop inside_tile {tool_command('timer')}"
    result = flat(tmp_path, timer=timer)
    assert result.returncode == 1
    assert "FAIL func ss setup inside_tile: no report of the class" in result.stdout
    assert table_line(result.stdout, "inside_tile").split()[1:] == ["missing"] * 4


def test_unparsed_class_report_fails(tmp_path):
    timer = f"{sys.executable} {CASE / 'lose_class.py'} spoil {UP} {tool_command('timer')}"
    result = flat(tmp_path, timer=timer)
    assert result.returncode == 1
    assert "FAIL func ff: unparsed result line" in result.stdout


def test_session_that_does_not_finish_fails(tmp_path):
    result = flat(tmp_path, timer="false")
    assert result.returncode == 1
    for corner in ("ss", "ff"):
        assert f"FAIL func {corner}: the session did not finish" in result.stdout
    assert table_line(result.stdout, UP).split()[1:] == ["missing"] * 4


def test_late_clock_at_one_copy_fails_skew(tmp_path):
    result = flat(tmp_path, top_spef="pair_late_clock.spef", extra=["--checks", "skew"])
    assert result.returncode == 1
    assert "FAIL ss clk: skew" in result.stdout


def test_copy_without_parasitics_fails(tmp_path):
    result = flat(tmp_path, extra=["--instances", "u_stage_0"])
    assert result.returncode == 1
    assert "loaded drivers without parasitics" in result.stdout
