from check_run import CASES, PLATFORM, run, tool_command

CELL_MODELS = sorted((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))


def shift(tmp_path, netlist):
    arguments = ["--simulator", tool_command("simulator"), "--top", "chains",
                 "--netlist", CASES / "scan_shift" / netlist, "--chains", "scan_in:scan_out",
                 "--scan-enable", "scan_en", "--clock", "clk", "--out", tmp_path]
    for model in CELL_MODELS:
        arguments += ["--cell-models", model]
    return run("scan_shift.py", *arguments)


def test_both_chains_shift_with_the_netlist_inversions(tmp_path):
    result = shift(tmp_path, "chains.v")
    assert result.returncode == 0, result.stdout
    assert "scan_in[0] > scan_out[0]        3         1        3         1  ok" in result.stdout
    assert "scan_in[1] > scan_out[1]        3         0        3         0  ok" in result.stdout


def test_broken_stitch_fails_in_the_netlist(tmp_path):
    result = shift(tmp_path, "chains_broken.v")
    assert result.returncode == 1
    assert "scan_in[0]: chain ends at chain0_0 (flop 1)" in result.stdout


def test_flop_without_scan_enable_fails_in_the_simulation(tmp_path):
    result = shift(tmp_path, "chains_enable_tied.v")
    assert result.returncode == 1
    assert "FAIL scan_in[1]: shifts through" in result.stdout
