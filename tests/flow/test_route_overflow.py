from check_run import run

USAGE = """Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
---------------------------------------------------------------------------------------
M2             120000           300            0.25%             0 /  0 /  0
---------------------------------------------------------------------------------------
Total          2981224           570            0.02%             {h} /  {v} /  {total}
"""


def test_no_overflow_passes(tmp_path):
    log = tmp_path / "route.log"
    log.write_text(USAGE.format(h=0, v=0, total=0))
    result = run("route_overflow.py", log)
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def test_overflow_fails(tmp_path):
    log = tmp_path / "route.log"
    log.write_text(USAGE.format(h=0, v=0, total=0) + USAGE.format(h=1, v=0, total=1))
    result = run("route_overflow.py", log)
    assert result.returncode == 1
    assert "overflow 0, 1" in result.stdout


def test_log_without_global_route_fails(tmp_path):
    log = tmp_path / "route.log"
    log.write_text("[INFO DRT-0198] Complete detail routing.\n")
    result = run("route_overflow.py", log)
    assert result.returncode == 1
    assert "no usage table" in result.stdout
