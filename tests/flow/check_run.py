import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def tool_command(name):
    """Command line of the timer or the simulator, as the checks' make include gives it."""
    result = subprocess.run(["make", "-s", "-f", str(ROOT / "tools/checks.mk"), f"{name}-command"],
                            capture_output=True, text=True, check=True, cwd=ROOT)
    return result.stdout.strip()


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT, timeout=300)
