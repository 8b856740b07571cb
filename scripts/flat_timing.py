#!/usr/bin/env python3
"""Flat timing and clock skew across the hierarchy: the top's netlist with each partition instance linked in."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent


def instances_of(netlist, module):
    pattern = re.compile(rf"^\s*{re.escape(module)}\s+(\\\S+\s|[\w$]+)\s*\(", re.M)
    text = pathlib.Path(netlist).read_text()
    return [name.strip() for name in pattern.findall(text)]


def stamp(paths):
    return {str(path): (os.stat(path).st_mtime_ns, os.stat(path).st_size) for path in paths}


def run_session(args, mode, sdc, corner, side, skew, folder):
    name = f"{mode}_{corner}_{side}"
    results = folder / f"{name}.results"
    results.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "FLAT_THREADS": str(args.threads),
        "FLAT_LIBERTY": " ".join(args.liberty[corner]),
        "FLAT_NETLISTS": " ".join([args.partition_netlist, args.top_netlist]),
        "FLAT_TOP": args.top,
        "FLAT_INSTANCES": " ".join(args.instances),
        "FLAT_TOP_SPEF": args.top_spef,
        "FLAT_PARTITION_SPEF": args.partition_spef,
        "FLAT_SDC": sdc,
        "FLAT_SIDE": side,
        "FLAT_SKEW": "1" if skew else "0",
        "FLAT_RESULTS": str(results),
        "FLAT_REPORT": str(folder / f"{name}.rpt"),
    })
    command = shlex.split(args.timer) + [str(HERE / "flat_timing.tcl")]
    start = time.monotonic()
    with open(folder / f"{name}.log", "w") as log:
        process = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                 timeout=args.timeout, cwd=folder)
    seconds = time.monotonic() - start

    found = {"mode": mode, "corner": corner, "side": side, "seconds": round(seconds, 1), "skew": [],
             "macro_skew": [], "unannotated_pins": [], "unclocked_pins": []}
    lines = results.read_text().splitlines() if results.exists() else []
    for line in lines:
        key, _, value = line.partition(" ")
        if key in ("skew", "macro_skew"):
            clock, count, early, early_pin, late, late_pin = value.split(" ")
            found[key].append({"clock": clock, "registers": int(count),
                               "earliest": float(early), "earliest_pin": early_pin,
                               "latest": float(late), "latest_pin": late_pin,
                               "skew": round(float(late) - float(early), 1)})
        elif key in ("unannotated_pin", "unclocked_pin"):
            found[key + "s"].append(value)
        else:
            found[key] = value
    found["complete"] = process.returncode == 0 and "done" in found
    return found


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition", required=True, help="module of the hardened partition")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--instances", nargs="*", help="partition instances; default every one in the top netlist")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--skew-limit", type=float, required=True, help="in the libraries' time unit")
    parser.add_argument("--checks", default="timing,skew", help="what decides the result: timing, skew or both")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for key in ("top_netlist", "top_spef", "partition_netlist", "partition_spef"):
        setattr(args, key, os.path.abspath(getattr(args, key)))
    modes = [item.split("=", 1) for item in args.sdc]
    modes = [(mode, os.path.abspath(sdc)) for mode, sdc in modes]
    libraries = {}
    for item in args.liberty:
        corner, path = item.split("=", 1)
        libraries.setdefault(corner, []).append(os.path.abspath(path))
    args.liberty = libraries
    for corner in (args.setup_corner, args.hold_corner):
        if corner not in libraries:
            parser.error(f"no libraries for corner {corner}")

    inputs = [args.top_netlist, args.top_spef, args.partition_netlist, args.partition_spef]
    inputs += [sdc for _, sdc in modes] + [path for paths in libraries.values() for path in paths]
    missing = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        print("flat timing: missing or empty inputs: " + ", ".join(missing))
        sys.exit(1)
    before = stamp(inputs)

    if not args.instances:
        args.instances = instances_of(args.top_netlist, args.partition)
    if not args.instances:
        print(f"flat timing: no instance of {args.partition} in {args.top_netlist}")
        sys.exit(1)

    folder = pathlib.Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # Setup at the slow corner and hold at the fast one, in every mode; skew in the first mode
    checks = set(args.checks.split(","))
    if not checks or checks - {"timing", "skew"}:
        parser.error(f"unknown checks {args.checks}")
    if "timing" not in checks:
        modes = modes[:1]
    sessions = []
    for index, (mode, sdc) in enumerate(modes):
        for corner, side in ((args.setup_corner, "setup"), (args.hold_corner, "hold")):
            sessions.append(run_session(args, mode, sdc, corner, side, index == 0, folder))

    failures = []
    print(f"{'mode':8}{'corner':8}{'check':8}{'worst':>10}{'total':>12}{'open':>6}  {'time':>6}  worst endpoint")
    for session in sessions:
        label = f"{session['mode']} {session['corner']} {session['side']}"
        worst = number(session.get("worst"))
        endpoint = session.get("endpoint", "-").split(" ")[0]
        print(f"{session['mode']:8}{session['corner']:8}{session['side']:8}{session.get('worst', '-'):>10}"
              f"{session.get('total', '-'):>12}{session.get('unconstrained', '-'):>6}  {session['seconds']:5.0f}s  "
              f"{endpoint}")
        if not session["complete"]:
            failures.append(f"{label}: the session did not finish (see {session['mode']}_{session['corner']}"
                            f"_{session['side']}.log)")
            continue
        if worst is None:
            failures.append(f"{label}: no worst slack ({session.get('worst')})")
        elif worst < 0 and "timing" in checks:
            failures.append(f"{label}: worst slack {worst}")
        if int(session.get("unannotated", "0")):
            failures.append(f"{label}: {session['unannotated']} loaded drivers without parasitics, such as "
                            + ", ".join(session["unannotated_pins"][:3]))
        if int(session.get("unclocked", "0")):
            failures.append(f"{label}: {session['unclocked']} registers without a clock, such as "
                            + ", ".join(session["unclocked_pins"][:3]))

    print()
    print(f"{'corner':8}{'clock':16}{'count':>6}{'skew':>8}  earliest and latest register (latency)")
    skew_seen = False
    for session in sessions:
        for kind in ("skew", "macro_skew"):
            for skew in session[kind]:
                clock = skew["clock"] + (" SRAMs" if kind == "macro_skew" else "")
                print(f"{session['corner']:8}{clock:16}{skew['registers']:>6}{skew['skew']:>8.1f}  "
                      f"{skew['earliest_pin']} ({skew['earliest']:.1f}), "
                      f"{skew['latest_pin']} ({skew['latest']:.1f})")
                if kind == "macro_skew":
                    continue
                skew_seen = True
                if skew["skew"] > args.skew_limit and "skew" in checks:
                    failures.append(f"{session['corner']} {skew['clock']}: skew {skew['skew']:.1f} over "
                                    f"{args.skew_limit:g}")
    if not skew_seen and "skew" in checks and all(session["complete"] for session in sessions):
        failures.append("no clock reached a register")

    if stamp(inputs) != before:
        failures.append("inputs changed during the run; run it again")

    summary = {"instances": args.instances, "sessions": sessions, "failures": failures}
    (folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print()
    for failure in failures:
        print("FAIL " + failure)
    print(f"flat {' and '.join(sorted(checks))}: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
