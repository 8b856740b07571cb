from check_run import CASES, run, tool_command

CASE = CASES / "x_check"


def check(tmp_path, source):
    return run("x_check.py", "--simulator", tool_command("simulator"), "--top", "pulse",
               "--sources", CASE / source, "--clock", "clk=1", "--reset", "rst_n=0", "--reset-cycles", "4",
               "--cycles", "50", "--watch", CASE / "pulse.signals", "--out", tmp_path)


def test_reset_registers_give_known_valids(tmp_path):
    result = check(tmp_path, "pulse.sv")
    assert result.returncode == 0, result.stdout


def test_register_without_reset_leaves_the_valid_unknown(tmp_path):
    result = check(tmp_path, "pulse_unreset.sv")
    assert result.returncode == 1
    assert "unknown samples from cycle 1 after reset, in out_valid" in result.stdout
