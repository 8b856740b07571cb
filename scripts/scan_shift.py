#!/usr/bin/env python3
"""Scan shift through every chain of a routed netlist: traced in the netlist, then shifted in the simulator."""

import argparse
import json
import os
import pathlib
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(S?DFF|SDF)")
VT = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL|SRAM)$")
MARGIN = 64


class ChainError(Exception):
    pass


def chain_ports(flat, pairs):
    """Input and output port bits of each chain, from INPUT:OUTPUT pairs of buses or bits."""
    chains = []
    for pair in pairs:
        source, _, sink = pair.partition(":")
        inputs = flat.top.bits(source) if "[" not in source else [source]
        outputs = flat.top.bits(sink) if "[" not in sink else [sink]
        if len(inputs) != len(outputs):
            raise ChainError(f"{pair}: {len(inputs)} inputs against {len(outputs)} outputs")
        chains += list(zip(reversed(inputs), reversed(outputs)))
    return chains


def next_stops(flat, net, outputs):
    """Scan flops and output ports that the net reaches through buffers and inverters."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            stops.append(("port", outputs[net], inverted))
        for index, pin in flat.loads(net):
            master, name, pins = flat.cells[index]
            if pin == "SI" and "SE" in pins:
                stops.append(("flop", index, inverted))
            elif pin == "A" and "Y" in pins and len(pins) == 2:
                if BUFFER.match(master):
                    pending += [(flat.find(bit), inverted) for bit in pins["Y"]]
                elif INVERTER.match(master):
                    pending += [(flat.find(bit), inverted ^ 1) for bit in pins["Y"]]
    return stops


def trace(flat, source, sink, sinks):
    outputs = {flat.port_net(bit): bit for bit in sinks}
    net = flat.port_net(source)
    flops = []
    inversions = 0
    on_chain = set()
    while True:
        stops = next_stops(flat, net, outputs)
        if not stops:
            where = f"at {flat.cells[flops[-1]][1]} (flop {len(flops)})" if flops else "at the port"
            raise ChainError(f"{source}: chain ends {where}, which reaches no scan input")
        if len(stops) > 1:
            names = [flat.cells[item][1] if kind == "flop" else item for kind, item, _ in stops[:3]]
            raise ChainError(f"{source}: chain forks after {len(flops)} flops, into {', '.join(names)}")
        kind, item, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            if item != sink:
                raise ChainError(f"{source}: chain leaves at {item}, not {sink}, after {len(flops)} flops")
            return flops, inversions
        if item in on_chain:
            raise ChainError(f"{source}: chain loops back to {flat.cells[item][1]}")
        on_chain.add(item)
        flops.append(item)
        master, name, pins = flat.cells[item]
        output = "QN" if "QN" in pins else "Q"
        if output not in pins or not pins[output]:
            raise ChainError(f"{source}: {name} has no connected output")
        inversions += output == "QN"
        net = flat.find(pins[output][0])


def kit_modules(paths):
    """Port declarations of the kit's cell models, by module name."""
    found = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            found[name] = [(port.strip(), directions.get(port.strip(), "input")) for port in ports.split(",")]
    return found


def cell_models(masters, kit, folder):
    """Modules for the netlist's cells on the kit's models: other threshold flavours map to the kit's
    own, and every flop's output is delayed by a tenth of a nanosecond. Clock buffers have no delay
    in the models, so without it a flop behind a deeper tree could take its neighbour's new value."""
    lines = ["`timescale 1ns/1ps", ""]
    renamed = {}
    for master in sorted(masters):
        match = VT.match(master)
        if not match:
            continue
        model = match.group(1) + "R"
        if model not in kit:
            raise ChainError(f"no cell model for {master}")
        flop = bool(FLOP.match(master))
        if not flop and master == model:
            continue
        name = master + "_shift" if flop else master
        renamed[master] = name
        ports = kit[model]
        lines.append(f"module {name} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = []
        for port, direction in ports:
            if direction == "output" and flop:
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #0.1 {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {model} model ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    (folder / "cells.v").write_text("\n".join(lines))
    return renamed


def simulation_netlists(paths, renamed, folder):
    """Copies of the netlists with each flop on its delayed module."""
    pattern = re.compile(r"^(\s*)(" + "|".join(re.escape(name) for name in renamed if renamed[name] != name)
                         + r")(\s)", re.M) if any(renamed[name] != name for name in renamed) else None
    copies = []
    for index, path in enumerate(paths):
        text = pathlib.Path(path).read_text()
        if pattern:
            text = pattern.sub(lambda match: match.group(1) + renamed[match.group(2)] + match.group(3), text)
        copy = folder / f"netlist_{index}.v"
        copy.write_text(text)
        copies.append(copy)
    return copies


def testbench(flat, chains, clocks, holds, cycles, folder):
    top = flat.top
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    inputs = [port for port in top.ports if top.directions.get(port) == "input"]
    outputs = [port for port in top.ports if top.directions.get(port) == "output"]
    for port in inputs + outputs:
        width = len(top.bits(port))
        kind = "reg" if port in inputs else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {port}_value;")
    lines.append(f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer log;")
    lines.append("")
    connections = [f".{port}({port}_value)" for port in inputs + outputs]
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{folder / 'pattern.txt'}\", pattern);")
    lines.append(f"    log = $fopen(\"{folder / 'shifted.txt'}\", \"w\");")
    for port in inputs:
        value = holds.get(port, 0)
        lines.append(f"    {port}_value = {value};")
    lines.append("    for (cycle = 0; cycle < " + str(cycles) + "; cycle = cycle + 1) begin")
    for index, (source, _) in enumerate(chains):
        lines.append(f"      {port_reference(top, source)} = pattern[cycle][{index}];")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock}_value = 1;")
    lines.append("      #4;")
    observed = ", ".join(port_reference(top, sink) for _, sink in reversed(chains))
    lines.append(f"      $fdisplay(log, \"%b\", {{{observed}}});")
    lines.append("      #1;")
    for clock in clocks:
        lines.append(f"      {clock}_value = 0;")
    lines.append("    end")
    lines.append("    $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (folder / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")


def port_reference(top, bit):
    name = bit.partition("[")[0]
    bits = top.bits(name)
    position = len(bits) - 1 - bits.index(bit)
    return f"{name}_value[{position}]"


def measure(observed, pattern, expected_length):
    """Shift length and inversion that the chain's output follows, trying the expected length first."""
    cycles = len(pattern)
    candidates = [expected_length - 1] + [delay for delay in range(cycles - MARGIN) if delay != expected_length - 1]
    for delay in candidates:
        if delay < 0 or delay > cycles - MARGIN:
            continue
        tail = observed[delay:]
        source = pattern[:cycles - delay]
        for inverted in (0, 1):
            if all(bit == str(int(value) ^ inverted) for bit, value in zip(tail, source)):
                return delay + 1, inverted
    return None, None


def simulate(args, flat, chains, traced, folder):
    longest = max(chain["length"] for chain in traced)
    cycles = longest + MARGIN
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    (folder / "pattern.txt").write_text(
        "".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    kit = kit_modules(args.cell_models)
    renamed = cell_models({master for master, _, _ in flat.cells}, kit, folder)
    copies = simulation_netlists(args.netlist, renamed, folder)
    holds = dict(item.split("=", 1) for item in args.hold)
    holds[args.scan_enable] = 1
    testbench(flat, chains, args.clock, holds, cycles, folder)
    files = [str(folder / "scan_shift_tb.v"), str(folder / "cells.v")] + [str(copy) for copy in copies]
    files += [os.path.abspath(model) for model in args.models]
    for model in args.cell_models:
        files += ["-v", os.path.abspath(model)]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    (folder / "shifted.txt").unlink(missing_ok=True)
    command = shlex.split(args.simulator) + ["-f", str(folder / "files.f"), "--top", "scan_shift_tb"]
    start = time.monotonic()
    with open(folder / "simulation.log", "w") as log:
        process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=folder)
    seconds = time.monotonic() - start
    lines = (folder / "shifted.txt").read_text().split() if (folder / "shifted.txt").exists() else []
    if process.returncode != 0 or len(lines) != cycles:
        return [], pattern, cycles, seconds, (f"the simulation did not finish ({len(lines)} of {cycles} cycles, "
                                              f"exit {process.returncode}; see simulation.log)")
    return lines, pattern, cycles, seconds, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs Verilog files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the top's and its partitions'")
    parser.add_argument("--chains", action="append", required=True, metavar="INPUT:OUTPUT",
                        help="scan input and output ports, buses bit by bit")
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock inputs, all shifted together")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="other inputs; default 0")
    parser.add_argument("--cell-models", action="append", required=True, help="the kit's cell model files")
    parser.add_argument("--models", action="append", default=[], help="models of macros")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.cell_models + args.models:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"scan shift: missing or empty input {path}")
            sys.exit(1)
    before = {path: os.stat(path).st_mtime_ns for path in args.netlist}

    # Chains in the netlist
    start = time.monotonic()
    try:
        flat = netlist.Flat(netlist.read(args.netlist), args.top)
        chains = chain_ports(flat, args.chains)
    except (netlist.NetlistError, ChainError) as error:
        print(f"scan shift: {error}")
        sys.exit(1)
    failures = []
    traced = []
    for source, sink in chains:
        try:
            flops, inversions = trace(flat, source, sink, [output for _, output in chains])
            traced.append({"input": source, "output": sink, "length": len(flops), "inverted": inversions % 2,
                           "first": flat.cells[flops[0]][1] if flops else None,
                           "last": flat.cells[flops[-1]][1] if flops else None, "flops": flops})
        except ChainError as error:
            failures.append(str(error))
            traced.append({"input": source, "output": sink, "length": None, "inverted": None, "flops": []})
    scan_flops = {index for index, (master, name, pins) in enumerate(flat.cells) if "SI" in pins and "SE" in pins}
    stitched = set()
    for chain in traced:
        stitched.update(chain["flops"])
    if not failures and scan_flops - stitched:
        missing = sorted(flat.cells[index][1] for index in scan_flops - stitched)
        failures.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
    traced_seconds = time.monotonic() - start

    # Shift a random pattern through every chain at once, once the netlist holds them whole
    lines, pattern, cycles, simulated_seconds = [], [], 0, 0.0
    if not failures:
        lines, pattern, cycles, simulated_seconds, error = simulate(args, flat, chains, traced, folder)
        if error:
            failures.append(error)

    # Length and inversion that each chain shows, against the netlist
    print(f"{'chain':26}{'flops':>7}{'inverted':>10}{'shifted':>9}{'inverted':>10}  result")
    for index, chain in enumerate(traced):
        observed = "".join(line[len(chains) - 1 - index] for line in lines).lower()
        chain["shifted"], chain["shifted_inverted"] = (None, None)
        if lines and chain["length"]:
            chain["shifted"], chain["shifted_inverted"] = measure(observed, [row[index] for row in pattern],
                                                                  chain["length"])
        if chain["length"] is None:
            verdict = "broken in the netlist"
        elif not lines:
            verdict = "not simulated"
        elif chain["shifted"] is None:
            verdict = "pattern lost"
            failures.append(f"{chain['input']}: the shifted pattern never reaches {chain['output']}")
        elif (chain["shifted"], chain["shifted_inverted"]) != (chain["length"], chain["inverted"]):
            verdict = "differs"
            failures.append(f"{chain['input']}: shifts through {chain['shifted']} flops (inverted "
                            f"{chain['shifted_inverted']}), the netlist has {chain['length']} (inverted "
                            f"{chain['inverted']})")
        else:
            verdict = "ok"
        print(f"{chain['input'] + ' > ' + chain['output']:26}{chain['length'] if chain['length'] is not None else '-':>7}"
              f"{chain['inverted'] if chain['inverted'] is not None else '-':>10}"
              f"{chain['shifted'] or '-':>9}{chain['shifted_inverted'] if chain['shifted_inverted'] is not None else '-':>10}"
              f"  {verdict}")

    if any(os.stat(path).st_mtime_ns != before[path] for path in args.netlist):
        failures.append("a netlist changed during the run; run it again")
    print(f"\n{len(scan_flops)} scan flops, {len(stitched)} on the chains; traced in {traced_seconds:.0f} s, "
          f"{cycles} shift cycles simulated in {simulated_seconds:.0f} s")
    summary = {"chains": [{key: value for key, value in chain.items() if key != "flops"} for chain in traced],
               "scan_flops": len(scan_flops), "cycles": cycles, "failures": failures}
    (folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    for failure in failures:
        print("FAIL " + failure)
    print("scan shift: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
