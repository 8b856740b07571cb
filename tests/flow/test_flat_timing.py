from check_run import CASES, PLATFORM, run, tool_command

CASE = CASES / "flat_timing"
LIBRARIES = {
    "ss": ["asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"],
    "ff": ["asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz"],
}


def flat(tmp_path, top_spef="pair.spef", partition_spef="stage.spef", extra=()):
    arguments = ["--timer", tool_command("timer"), "--top", "pair", "--top-netlist", CASE / "pair.v",
                 "--top-spef", CASE / top_spef, "--partition", "stage", "--partition-netlist", CASE / "stage.v",
                 "--partition-spef", CASE / partition_spef, "--sdc", f"func={CASE / 'pair.sdc'}",
                 "--setup-corner", "ss", "--hold-corner", "ff", "--skew-limit", "100", "--threads", "1",
                 "--out", tmp_path, *extra]
    for corner, names in LIBRARIES.items():
        arguments += [item for name in names for item in ("--liberty", f"{corner}={PLATFORM / 'lib/NLDM' / name}")]
    return run("flat_timing.py", *arguments)


def test_passes_with_both_copies_annotated(tmp_path):
    result = flat(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "flat skew and timing: PASS" in result.stdout


def test_long_wire_inside_one_copy_fails_setup(tmp_path):
    result = flat(tmp_path, partition_spef="stage_long_wire.spef")
    assert result.returncode == 1
    assert "FAIL func ss setup: worst slack -" in result.stdout


def test_late_clock_at_one_copy_fails_skew(tmp_path):
    result = flat(tmp_path, top_spef="pair_late_clock.spef", extra=["--checks", "skew"])
    assert result.returncode == 1
    assert "FAIL ss clk: skew" in result.stdout


def test_copy_without_parasitics_fails(tmp_path):
    result = flat(tmp_path, extra=["--instances", "u_stage_0"])
    assert result.returncode == 1
    assert "loaded drivers without parasitics" in result.stdout
