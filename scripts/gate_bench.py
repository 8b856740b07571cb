#!/usr/bin/env python3
"""The project's testbench on routed netlists in the four-state simulator, from random start states.

Each run compiles the bench with the netlists (every flop on the kit's cell model, its output
delayed as in the scan shift check) and starts the design's registers from a random state drawn
from a seed. A run passes only if the simulator exits 0 and the bench prints BENCH PASS and no
BENCH FAIL; a run that can't start, times out or ends without the bench's verdict fails.
"""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift import ChainError, cell_models, kit_modules, simulation_netlists  # noqa: E402

MASTER = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?[^\s(]+\s*\(", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def netlist_masters(paths):
    """Names of the cells that the netlists instantiate."""
    masters = set()
    for path in paths:
        for match in MASTER.finditer(pathlib.Path(path).read_text()):
            if match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    return masters


def prepare(args, folder):
    """Cell models and netlist copies, shared by every run; returns the file list."""
    folder.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.bench + args.sources + args.models + args.cell_models:
        if not pathlib.Path(path).is_file():
            raise ChainError(f"missing input {path}")
    kit = kit_modules(args.cell_models)
    renamed = cell_models(netlist_masters(args.netlist), kit, folder)
    copies = simulation_netlists(args.netlist, renamed, folder)
    files = [os.path.abspath(path) for path in args.sources + args.bench]
    files += [str(folder / "cells.v")] + [str(copy) for copy in copies]
    files += [os.path.abspath(model) for model in args.models]
    for model in args.cell_models:
        files += ["-v", os.path.abspath(model)]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    return folder / "files.f"


def verdict(log_text, returncode):
    """Pass or the reason for a failure, from the simulator's exit and the bench's lines."""
    failures = [line.strip() for line in log_text.splitlines() if "BENCH FAIL" in line]
    errors = [line.strip() for line in log_text.splitlines() if line.lstrip().startswith("ERROR")]
    if failures:
        return "fail", "; ".join(errors[:3] + failures[:1])
    if returncode != 0:
        return "fail", f"simulator exit {returncode}"
    if not any(line.strip() == "BENCH PASS" for line in log_text.splitlines()):
        return "fail", "no BENCH PASS line"
    return "pass", ""


def run_one(args, files, run, start, folder):
    name = re.sub(r"[^A-Za-z0-9_.=-]", "_", run.replace("+", "")) + f".{start}"
    plusargs = shlex.split(run) + [f"+period_ns={args.period_ns}"]
    command = shlex.split(args.simulator) + ["-f", str(files), "--top", args.bench_top,
                                             f"--two-state={start}", "--two-state-module", args.top] + plusargs
    log_path = folder / f"{name}.log"
    (folder / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                     cwd=args.root)
        status, reason = verdict(log_path.read_text(errors="replace"), process.returncode)
    except subprocess.TimeoutExpired:
        status, reason = "fail", f"timed out after {args.timeout} s"
    return {"run": run, "start": start, "status": status, "reason": reason,
            "seconds": round(time.monotonic() - started, 1), "log": str(log_path)}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs Verilog files")
    parser.add_argument("--top", required=True, help="the design's top module, which starts from random")
    parser.add_argument("--design", help="design.json, whose bench entry gives the bench's top, files and runs")
    parser.add_argument("--bench-top")
    parser.add_argument("--bench", action="append", default=[], help="the bench's files")
    parser.add_argument("--sources", action="append", default=[], help="packages that the bench imports")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[], help="models of macros")
    parser.add_argument("--cell-models", action="append", required=True, help="the kit's cell model files")
    parser.add_argument("--run", action="append", default=[], help="a run's plusargs, for example +test=workload")
    parser.add_argument("--start", action="append", required=True, help="random:SEED, 0 or 1")
    parser.add_argument("--period-ns", default="1")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    parser.add_argument("--root", default=".", help="folder that the runs start in (the bench reads its data from there)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.design:
        bench = json.loads(pathlib.Path(args.design).read_text())["bench"]
        args.bench_top = args.bench_top or bench["top"]
        args.bench = args.bench or bench["files"]
        args.run = args.run or bench["plusargs"]
    if not (args.bench_top and args.bench and args.run):
        parser.error("the bench's top, files and runs come from --design or from --bench-top, --bench and --run")

    folder = pathlib.Path(args.out).resolve()
    try:
        files = prepare(args, folder)
    except (ChainError, OSError) as error:
        print(f"gate bench: FAIL ({error})")
        return 1
    jobs = [(run, start) for start in args.start for run in args.run]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(args, files, job[0], job[1], folder), jobs))
    for result in results:
        line = f"  {result['status']}  {result['run']} from {result['start']} ({result['seconds']} s)"
        print(line + (f": {result['reason']}" if result["reason"] else ""))
    failed = [result for result in results if result["status"] != "pass"]
    (folder / "gate_bench.json").write_text(json.dumps({"results": results, "failed": len(failed)}, indent=1) + "\n")
    print(f"gate bench: {'PASS' if not failed and results else 'FAIL'} ({len(results) - len(failed)} of "
          f"{len(results)} runs passed)")
    return 0 if results and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
