#!/usr/bin/env python3
"""Four-state check: unknown or random inputs until reset releases, then no watched signal may be unknown."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?((?:\[[^\]]*\]\s*)*)([A-Za-z_]\w*)")
RANGE = re.compile(r"\{(\d+)\.\.(\d+)\}")
WIDE = 1024


def top_ports(files, top):
    """Ports of the top module from its ANSI header."""
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\)\s*;", text, re.S)
        if match:
            header = match.group(1)
            header = header[header.rfind("(") + 1:] if "#" not in header else header.split(")", 1)[-1]
            return [(direction, name) for direction, _, name in PORT.findall(header)]
    raise SystemExit(f"x check: no module {top} in the sources")


def watch_list(path):
    names = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        expanded = [line]
        while any(RANGE.search(item) for item in expanded):
            item = expanded.pop(0)
            match = RANGE.search(item)
            if not match:
                expanded.append(item)
                continue
            first, last = int(match.group(1)), int(match.group(2))
            expanded += [item[:match.start()] + str(value) + item[match.end():] for value in range(first, last + 1)]
        names += expanded
    return names


def testbench(args, ports, watched, folder):
    clocks = dict(item.split("=", 1) for item in args.clock)
    resets = dict(item.split("=", 1) for item in args.reset)
    holds = dict(item.split("=", 1) for item in args.hold)
    main_clock = args.clock[0].split("=", 1)[0]
    inputs = [name for direction, name in ports if direction == "input"]
    outputs = [name for direction, name in ports if direction != "input"]
    request = acknowledge = request_clock = None
    request_data = dict((item.split("=", 1) + [""])[:2] for item in args.request_data)
    if args.request:
        request, acknowledge, request_clock = args.request.split(":")
    driven = [name for name in inputs
              if name not in clocks and name not in resets and name != request and name not in request_data]
    lines = ["`timescale 1ns/1ps", "", "module x_check_tb;"]
    for name in inputs:
        lines.append(f"  logic [{WIDE - 1}:0] {name};")
    for name in outputs:
        lines.append(f"  wire [{WIDE - 1}:0] {name};")
    lines.append("  integer cycle;")
    lines.append("  integer accepted;")
    lines.append(f"  integer active [0:{len(watched) - 1}];")
    lines.append("  integer unknown;")
    lines.append("  integer first_unknown;")
    lines.append("  bit released;")
    lines.append("")
    lines.append(f"  {args.top} dut ({', '.join(f'.{name}({name})' for name in inputs + outputs)});")
    lines.append("")
    lines.append("  // Clocks, each with its own phase")
    for index, (name, period) in enumerate(clocks.items()):
        half = float(period) / 2
        lines.append(f"  initial begin {name} = '0; #({0.37 * index:.2f}); forever #({half}) {name} = ~{name}; end")
    lines.append("")
    lines.append("  // Inputs: unknown or random while in reset, random or held after it")
    lines.append("  task automatic drive(input bit in_reset);")
    for name in driven:
        if name in holds:
            lines.append(f"    {name} = {holds[name]};")
        else:
            random_value = "{" + f"{WIDE // 32}" + "{$urandom}}"
            before = "'x" if args.before == "x" else random_value
            lines.append(f"    {name} = in_reset ? {before} : {random_value};")
    lines.append("  endtask")
    lines.append("")
    if request:
        lines.append("  // Request port: data held from the request until its acknowledge, then a random pause")
        lines.append("  initial begin : requests")
        lines.append("    integer pause;")
        lines.append("    accepted = 0;")
        lines.append(f"    {request} = 'x;")
        for name in request_data:
            lines.append(f"    {name} = 'x;")
        lines.append("    wait (released);")
        lines.append(f"    {request} = 0;")
        lines.append("    forever begin")
        lines.append("      pause = $urandom_range(3, 0);")
        lines.append(f"      repeat (pause + 1) @(negedge {request_clock});")
        for name, limit in request_data.items():
            value = "{" + f"{WIDE // 32}" + "{$urandom}}"
            lines.append(f"      {name} = {value}" + (f" % {int(limit) + 1};" if limit else ";"))
        lines.append(f"      {request} = 1;")
        lines.append(f"      do @(negedge {request_clock}); while ({acknowledge}[0] !== 1'b1);")
        lines.append(f"      {request} = 0;")
        lines.append("      accepted++;")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
    lines.append("  initial begin")
    lines.append(f"    void'($urandom({args.seed}));")
    lines.append("    $timeformat(-12, 0, \"\", 0);")
    lines.append("    released = 0;")
    lines.append("    unknown = 0;")
    lines.append("    first_unknown = -1;")
    lines.append("    foreach (active[index]) active[index] = 0;")
    for name, level in resets.items():
        lines.append(f"    {name} = {level};")
    lines.append("    drive(1);")
    lines.append(f"    repeat ({args.reset_cycles}) begin")
    lines.append(f"      @(negedge {main_clock});")
    lines.append("      drive(1);")
    lines.append("    end")
    for name, level in resets.items():
        lines.append(f"    {name} = {1 - int(level)};")
    lines.append("    drive(0);")
    lines.append("    released = 1;")
    lines.append("    $display(\"X-CHECK release %t\", $time);")
    lines.append(f"    for (cycle = 0; cycle < {args.cycles}; cycle++) begin")
    lines.append(f"      @(negedge {main_clock});")
    lines.append("      drive(0);")
    lines.append("    end")
    for index, name in enumerate(watched):
        lines.append(f"    $display(\"X-CHECK active {name} %0d\", active[{index}]);")
    if request:
        lines.append("    $display(\"X-CHECK accepted %0d\", accepted);")
    lines.append("    $display(\"X-CHECK unknown %0d first %0d\", unknown, first_unknown);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  // Watched signals, sampled just before each rising edge of the main clock")
    lines.append(f"  always @(negedge {main_clock}) begin")
    lines.append("    if (released) begin")
    for index, name in enumerate(watched):
        lines.append(f"      if (dut.{name} !== '0 && !$isunknown(dut.{name}))")
        lines.append(f"        active[{index}]++;")
        lines.append(f"      if ($isunknown(dut.{name})) begin")
        lines.append("        if (unknown < 20)")
        lines.append(f"          $display(\"X-CHECK %0t cycle %0d {name} = %b\", $time, cycle, dut.{name});")
        lines.append("        if (first_unknown < 0)")
        lines.append("          first_unknown = cycle;")
        lines.append("        unknown++;")
        lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    (folder / "x_check_tb.sv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs SystemVerilog files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="RTL files, the package first")
    parser.add_argument("--cell-models", action="append", default=[], help="the kit's cell models, read as a library")
    parser.add_argument("--clock", action="append", required=True, metavar="PORT=PERIOD",
                        help="clock inputs and their periods in ns; the first paces the inputs and the checks")
    parser.add_argument("--reset", action="append", required=True, metavar="PORT=LEVEL", help="reset inputs and their active level")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="inputs held at a value")
    parser.add_argument("--request", metavar="REQUEST:ACKNOWLEDGE:CLOCK",
                        help="a request port, driven by a master that waits for each acknowledge")
    parser.add_argument("--request-data", action="append", default=[], metavar="PORT[=MAX]",
                        help="inputs held with the request, random up to MAX")
    parser.add_argument("--before", choices=("x", "random"), default="x", help="inputs while reset is asserted")
    parser.add_argument("--reset-cycles", type=int, default=40, help="cycles of the first clock in reset")
    parser.add_argument("--cycles", type=int, default=400, help="cycles of the first clock after reset")
    parser.add_argument("--watch", required=True, help="file of signal names below the top, {A..B} for ranges")
    parser.add_argument("--show", type=int, default=2, help="how many of the first watched signals to count")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.sources + args.cell_models + [args.watch]:
        if not os.path.isfile(path):
            print(f"x check: missing input {path}")
            sys.exit(1)
    folder = pathlib.Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    ports = top_ports(args.sources, args.top)
    names = {name for _, name in ports}
    request_ports = args.request.split(":") if args.request else []
    for item in args.clock + args.reset + args.hold + args.request_data + request_ports:
        if item.split("=", 1)[0] not in names:
            print(f"x check: {args.top} has no port {item.split('=', 1)[0]}")
            sys.exit(1)
    watched = watch_list(args.watch)
    testbench(args, ports, watched, folder)

    files = [os.path.abspath(path) for path in args.sources] + [str(folder / "x_check_tb.sv")]
    for model in args.cell_models:
        files += ["-v", os.path.abspath(model)]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    command = shlex.split(args.simulator) + ["-f", str(folder / "files.f"), "--top", "x_check_tb",
                                             "--seed", str(args.seed)]
    start = time.monotonic()
    with open(folder / "simulation.log", "w") as log:
        process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=folder)
    seconds = time.monotonic() - start

    text = (folder / "simulation.log").read_text(errors="replace")
    found = re.search(r"X-CHECK unknown (\d+) first (-?\d+)", text)
    reports = re.findall(r"^X-CHECK \S+ cycle (\d+) (\S+) = (\S+)", text, re.M)
    release = re.search(r"X-CHECK release\s+(\d+)", text)
    failures = []

    # The design's own assertions count once reset is released. Before that, registers are unknown and
    # a reset that an unknown condition steers to its else branch can read as released for a cycle.
    errors = re.findall(r"^ERROR: (\S+) .*\n\s+Time: (\d+)", text, re.M)
    other_errors = len(re.findall(r"^ERROR", text, re.M)) - len(errors)
    errors = [(where.rstrip(":"), at) for where, at in errors]
    early = [where for where, at in errors if release and int(at) < int(release.group(1))]
    late = [where for where, at in errors if not release or int(at) >= int(release.group(1))]
    if late or other_errors:
        failures.append(f"{len(late) + other_errors} errors of the simulation after reset, the first at "
                        f"{late[0] if late else 'see simulation.log'}")
    elif process.returncode != 0 and not early:
        failures.append(f"the simulation ended with exit {process.returncode} (see simulation.log)")
    if not found:
        failures.append("the simulation did not reach its end")
    elif int(found.group(1)):
        signals = sorted({name for _, name, _ in reports})
        failures.append(f"{found.group(1)} unknown samples from cycle {found.group(2)} after reset, in "
                        + ", ".join(signals[:6]))
    active = dict(re.findall(r"^X-CHECK active (\S+) (\d+)", text, re.M))
    accepted = re.search(r"^X-CHECK accepted (\d+)", text, re.M)
    print(f"{len(watched)} signals watched for {args.cycles} cycles of {args.clock[0].split('=')[0]} after "
          f"{args.reset_cycles} in reset; simulated in {seconds:.0f} s")
    if accepted:
        print(f"{accepted.group(1)} requests acknowledged")
    for name in watched[:args.show]:
        print(f"  {name} nonzero in {active.get(name, '-')} samples")
    if early:
        print(f"{len(early)} assertions of the design failed while in reset (not counted), such as {early[0]}")
    for cycle, name, value in reports[:10]:
        print(f"  cycle {cycle}: {name} = {value[:40]}")
    summary = {"watched": watched, "cycles": args.cycles, "unknown": int(found.group(1)) if found else None,
               "errors_in_reset": early, "errors_after_reset": late, "active": active,
               "accepted": int(accepted.group(1)) if accepted else None,
               "seconds": round(seconds, 1), "failures": failures}
    (folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    for failure in failures:
        print("FAIL " + failure)
    print("x check: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
