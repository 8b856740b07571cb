from check_run import CASES, PLATFORM, run, tool_command

CASE = CASES / "gate_bench"
CELL_MODELS = sorted((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))


def check(tmp_path, netlist, *extra):
    arguments = ["--simulator", tool_command("simulator"), "--top", "held", "--bench-top", "held_tb",
                 "--bench", CASE / "held_tb.sv", "--netlist", CASE / netlist, "--run", "+test=held",
                 "--start", "random:2", "--start", "random:3", "--start", "1", "--out", tmp_path]
    for model in CELL_MODELS:
        arguments += ["--cell-models", model]
    return run("gate_bench.py", *arguments, *extra)


def test_reset_that_acts_before_the_first_edge_passes(tmp_path):
    result = check(tmp_path, "held.v")
    assert result.returncode == 0, result.stdout
    assert "gate bench: PASS (3 of 3 runs passed)" in result.stdout


def test_synchronizer_without_reset_fails(tmp_path):
    result = check(tmp_path, "held_no_reset.v")
    assert result.returncode == 1
    assert "valid while reset is held" in result.stdout
    assert "gate bench: FAIL" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = check(tmp_path, "absent.v")
    assert result.returncode == 1
    assert "missing input" in result.stdout


def test_run_without_verdict_fails(tmp_path):
    result = check(tmp_path, "held.v", "--timeout", "0")
    assert result.returncode == 1
    assert "timed out" in result.stdout
