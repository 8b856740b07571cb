#!/usr/bin/env python3
"""Hand-off package of both levels for chip integration, taken from the signed-off build."""

import argparse
import csv
import hashlib
import io
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
RESULTS = "results/asap7/{level}/{variant}"
CORNERS = ["ss", "ff", "tt"]
MANIFEST = "manifest.csv"
MANIFEST_COLUMNS = ["path", "bytes", "sha256"]
WORK = ".work"

# What the checkout keeps of the package; netlists, GDS and parasitics stand in the manifest only
COMMITTED = [r"views/[^/]+\.(lef|lib)", r"pins/pins\.csv", r"scan/[^/]+(?<!_flat)\.csv", r"signoff/[^/]+\.txt",
             r"spares/[^/]+\.csv"]

# Main figures of a sign-off report, in the order of the excerpt
FIGURES = ["setup_slack_ns", "hold_slack_ns", "setup_slack_func_SS_ns", "hold_slack_func_FF_ns",
           "setup_slack_shift_SS_ns", "hold_slack_shift_FF_ns", "period_ns", "clock_latency_ns",
           "clock_skew_ns", "port_skew_ns", "clock_slew_ps", "die_width_um", "die_height_um",
           "die_area_um2", "placed_cells", "utilisation_pct", "power_mw", "ir_drop_pct",
           "router_violations", "drc_violations", "lines_percent", "branches_percent",
           "mutants_percent", "control_mutants_percent", "bench_triples_per_kcycle"]

# Corner points of a pin shape under each DEF orientation
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
EDGES = ["S", "W", "N", "E"]


class HandoffError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def require(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise HandoffError(f"missing or empty input {path}")
    return path


def copy(source, target):
    require(source)
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    return digest(target)


def write(target, text):
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


# Views with a neutral first line

# An ECO of a level stands in a flow variant of its own: its results, views, sign-off report and
# own checks are those of the variant

def results_dir(args, level):
    return args.build / level / RESULTS.format(level=level, variant=args.variant.get(level, "base"))


def views_dir(args, level):
    variant = args.variant.get(level)
    return args.build / variant / "views" if variant else args.build / level / "views"


def report_path(args, level):
    variant = args.variant.get(level)
    return args.build / "signoff" / (f"{level}_{variant}" if variant else level) / "report.json"


def view_files(level):
    return [(f"{level}.lef", None)] + [(f"{level}_{corner}.lib", corner.upper()) for corner in CORNERS]


def neutral_view(source, level, corner):
    """The view's text with the writer's first comment line replaced by one naming the copy step."""
    data = require(source).read_bytes()
    first, newline, rest = data.partition(b"\n")
    if corner is None:
        own = re.fullmatch(rb"# ?(.+)", first)
        start = rb"VERSION "
        header = f"# Abstract of the routed {level}, written by the router and copied by make handoff-views; do not edit"
    else:
        own = re.fullmatch(rb"/\* ?(.+?) ?\*/", first)
        start = rb"library ("
        header = (f"/* Timing model of the routed {level} at {corner}, written by the router and copied by "
                  f"make handoff-views; do not edit */")
    if not newline or not own or not rest.startswith(start):
        raise HandoffError(f"{source}: the first line is not the writer's own comment ({first[:60]!r})")
    if own.group(1) in rest:
        raise HandoffError(f"{source}: a later line repeats the writer's comment")
    return data, header.encode() + b"\n" + rest


def copy_views(args):
    for level in args.level:
        for name, corner in view_files(level):
            _, text = neutral_view(views_dir(args, level) / name, level, corner)
            target = args.out / "views" / name
            target.parent.mkdir(parents=True, exist_ok=True)
            partial = target.with_name(target.name + ".partial")
            partial.write_bytes(text)
            partial.replace(target)
            print(f"handoff views: {target.relative_to(args.out)}, {len(text)} bytes")


# Inputs checked against what sign-off read

class Reports:
    def __init__(self, args):
        self.reports = {}
        for level in args.level:
            target = args.out / "signoff" / f"{level}.report.json"
            copy(report_path(args, level), target)
            try:
                report = json.loads(target.read_text())
            except ValueError as error:
                raise HandoffError(f"{target}: not a sign-off report ({error})")
            missing = [key for key in ("name", "verdict", "checks", "inputs") if key not in report]
            if missing:
                raise HandoffError(f"{target}: not a sign-off report (no {', '.join(missing)})")
            self.reports[level] = report

    def key(self, path):
        return path.relative_to(ROOT).as_posix() if path.is_relative_to(ROOT) else str(path)

    def check(self, source, copied_digest, required_by=None):
        """A copy must hold what sign-off read under the source's name; required_by names the level
        whose report must list it."""
        key = self.key(source)
        listed = [(level, report["inputs"][key]) for level, report in self.reports.items() if key in report["inputs"]]
        if required_by and required_by not in [level for level, _ in listed]:
            raise HandoffError(f"the sign-off of {required_by} did not read {key}")
        for level, expected in listed:
            if expected != copied_digest:
                raise HandoffError(f"{key} is not the file that the sign-off of {level} read; "
                                   f"the hand-off takes the signed-off build only")


def check_views(args, reports):
    for level in args.level:
        views = views_dir(args, level)
        final_def = results_dir(args, level) / "6_final.def"
        stamp = views / "views.stamp"
        if not stamp.is_file():
            raise HandoffError(f"the views of {level} are not complete (no {stamp})")
        if stamp.stat().st_mtime < require(final_def).stat().st_mtime:
            raise HandoffError(f"the views of {level} are older than its final DEF; make its views first")
        for name, corner in view_files(level):
            source, text = neutral_view(views / name, level, corner)
            target = args.out / "views" / name
            if not target.is_file() or target.read_bytes() != text:
                raise HandoffError(f"{target} is not the copy of {views / name}; run make handoff-views again")
            reports.check(views / name, hashlib.sha256(source).hexdigest())


def level_files(args, reports, level):
    results = results_dir(args, level)
    views = views_dir(args, level)
    folder = args.out / level
    work = args.out / WORK

    final_def = work / f"{level}.def"
    reports.check(results / "6_final.def", copy(results / "6_final.def", final_def), required_by=level)

    gds = copy(views / f"{level}.gds", folder / f"{level}.gds")
    reports.check(results / "6_final.gds", gds, required_by=level)
    reports.check(views / f"{level}.gds", gds)

    for name, suffix in [("6_final.v", ".v"), ("6_final.spef", ".spef")]:
        copied = copy(views / f"{level}{suffix}", folder / f"{level}{suffix}")
        if copied != digest(require(results / name)):
            raise HandoffError(f"{views / (level + suffix)} differs from {results / name}; make the views of {level} again")

    for mode in ["func", "shift"]:
        source = ROOT / "constraints" / f"{level}.{mode}.sdc"
        reports.check(source, copy(source, folder / source.name), required_by=level)
    return final_def


# Netlist with physical-only cells

def module_shape(module):
    instances = sorted((master, name, tuple(sorted((pin, tuple(bits)) for pin, bits in pins.items())))
                       for master, name, pins in module.instances)
    return (module.ports, module.directions, module.ranges, instances, sorted(module.assigns))


def physical_netlist(args, level, final_def, lefs):
    work = args.out / WORK
    everything = work / f"{level}_physical.v"
    logic = work / f"{level}_logic.v"
    log = work / f"{level}_physical.log"
    environment = dict(os.environ, HANDOFF_LEFS=" ".join(str(lef) for lef in lefs), HANDOFF_DEF=str(final_def),
                       HANDOFF_NETLIST=str(everything), HANDOFF_LOGIC_NETLIST=str(logic))
    command = shlex.split(args.openroad) + ["-no_init", "-threads", str(args.threads), "-exit",
                                            str(ROOT / "flow/handoff/physical_netlist.tcl")]
    with open(log, "w") as stream:
        process = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text()
    if process.returncode != 0 or "[ERROR" in text or not everything.is_file() or not logic.is_file():
        raise HandoffError(f"the netlist with physical-only cells of {level} was not written (exit "
                           f"{process.returncode}); see {log}")
    removed = re.search(r"^handoff: (.*)$", text, re.M)

    # The netlist without those cells must be the flow's own, so that both describe one layout
    try:
        written = netlist.read([logic])
        final = netlist.read([args.out / level / f"{level}.v"])
    except netlist.NetlistError as error:
        raise HandoffError(f"netlists of {level}: {error}")
    if sorted(written) != sorted(final) or any(module_shape(written[name]) != module_shape(final[name])
                                               for name in final):
        raise HandoffError(f"the final DEF of {level}, without its physical-only cells, differs from its netlist")

    target = args.out / level / f"{level}_physical.v"
    with open(target, "w") as stream:
        stream.write(f"// Routed {level} with its physical-only cells, written from its final DEF by make handoff\n")
        with open(everything) as source:
            shutil.copyfileobj(source, stream)
    print(f"handoff: {target.relative_to(args.out)} ({removed.group(1) if removed else 'no count'}), "
          f"equal to {level}.v without them")


# Pin table from the final DEF

def def_pins(path, level):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise HandoffError(f"{path}: no units, die area or pin section")
    units = int(units.group(1))
    left, bottom, right, top = (int(value) for value in die.groups())
    statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise HandoffError(f"{path}: {len(statements)} pins read, {section.group(1)} declared")

    pins = []
    supplies = 0
    for tokens in statements:
        if tokens[0] != "-":
            raise HandoffError(f"{path}: cannot read the pin {' '.join(tokens[:4])}")
        name = re.sub(r"\\(.)", r"\1", tokens[1])
        fields = dict(zip(tokens, tokens[1:]))
        if fields.get("USE", "SIGNAL") in ("POWER", "GROUND"):
            supplies += 1
            continue
        shapes = [index for index, token in enumerate(tokens) if token == "LAYER"]
        places = [index for index, token in enumerate(tokens) if token in ("FIXED", "PLACED", "COVER")]
        if fields.get("DIRECTION") not in ("INPUT", "OUTPUT", "INOUT"):
            raise HandoffError(f"{path}: pin {name} has no direction")
        if len(shapes) != 1 or len(places) != 1:
            raise HandoffError(f"{path}: pin {name} has {len(shapes)} shapes and {len(places)} placements")
        try:
            at = shapes[0]
            corners = [(int(tokens[at + 3]), int(tokens[at + 4])), (int(tokens[at + 7]), int(tokens[at + 8]))]
            at = places[0]
            origin = (int(tokens[at + 2]), int(tokens[at + 3]))
            xx, xy, yx, yy = ORIENTATIONS[tokens[at + 5]]
        except (IndexError, ValueError, KeyError):
            raise HandoffError(f"{path}: cannot read the shape of pin {name}")
        xs = [origin[0] + xx * x + xy * y for x, y in corners]
        ys = [origin[1] + yx * x + yy * y for x, y in corners]
        edges = [edge for edge, touches in [("W", min(xs) <= left), ("E", max(xs) >= right),
                                            ("S", min(ys) <= bottom), ("N", max(ys) >= top)] if touches]
        if len(edges) != 1:
            raise HandoffError(f"{path}: pin {name} lies on {len(edges)} edges of the die")
        pins.append({"level": level, "edge": edges[0], "pin": name, "direction": fields["DIRECTION"].lower(),
                     "layer": tokens[shapes[0] + 1], "x": (min(xs) + max(xs)) / 2 / units,
                     "y": (min(ys) + max(ys)) / 2 / units})

    # Position along the edge, from the west on N and S and from the south on E and W
    for edge in EDGES:
        along = sorted((pin for pin in pins if pin["edge"] == edge),
                       key=lambda pin: (pin["x"], pin["y"]) if edge in "NS" else (pin["y"], pin["x"]))
        for position, pin in enumerate(along):
            pin["position"] = position
    pins.sort(key=lambda pin: (EDGES.index(pin["edge"]), pin["position"]))
    return pins, supplies


def micrometres(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def pin_table(args, definitions):
    rows = []
    for level in args.level:
        pins, supplies = def_pins(definitions[level], level)
        rows += pins
        counts = ", ".join(f"{sum(pin['edge'] == edge for pin in pins)} {edge}" for edge in EDGES)
        print(f"handoff: {len(pins)} signal pins of {level} ({counts}), {supplies} supply pins left to the LEF")
    buffer = io.StringIO()
    buffer.write("# Pins of both levels, read from their final DEF by make handoff\n")
    table = csv.writer(buffer, lineterminator="\n")
    table.writerow(["level", "edge", "position", "pin", "direction", "layer", "x_um", "y_um"])
    for pin in rows:
        table.writerow([pin["level"], pin["edge"], pin["position"], pin["pin"], pin["direction"], pin["layer"],
                        micrometres(pin["x"]), micrometres(pin["y"])])
    write(args.out / "pins" / "pins.csv", buffer.getvalue())
    copy(ROOT / "doc" / "pin_order.rst", args.out / "pins" / "pin_order.rst")


# Scan chains

def instance_name(path):
    return re.sub(r"(^|/)\\", r"\1", path)


def clock_port(flat, index, inputs):
    """Input port that clocks a flop, through buffers, inverters and clock gates."""
    master, name, pins = flat.cells[index]
    if not pins.get("CLK"):
        raise HandoffError(f"{instance_name(name)} has no clock pin")
    net = flat.find(pins["CLK"][0])
    seen = set()
    while net not in inputs:
        if net in seen:
            raise HandoffError(f"the clock of {instance_name(name)} runs in a loop")
        seen.add(net)
        drivers = []
        for driver, pin in flat.loads(net):
            driver_master, _, driver_pins = flat.cells[driver]
            if pin == "Y" and (scan_shift.BUFFER.match(driver_master) or scan_shift.INVERTER.match(driver_master)):
                drivers.append(driver_pins["A"][0])
            elif pin == "GCLK":
                drivers.append(driver_pins["CLK"][0])
        if len(drivers) != 1:
            raise HandoffError(f"the clock of {instance_name(name)} is not traced to an input "
                               f"({len(drivers)} drivers of a buffer, inverter or clock gate)")
        net = flat.find(drivers[0])
    return inputs[net]


def trace_level(args, level, partitions):
    """Chains of one level: every flop in shift order, with the chains of its partitions."""
    paths = [args.out / name / f"{name}.v" for name in partitions] + [args.out / level / f"{level}.v"]
    try:
        flat = netlist.Flat(netlist.read(paths), level)
        ports = scan_shift.chain_ports(flat, args.chains.get(level, []))
    except (netlist.NetlistError, scan_shift.ChainError) as error:
        raise HandoffError(f"scan chains of {level}: {error}")
    if not ports:
        raise HandoffError(f"no scan chains are given for {level}")
    inputs = {flat.port_net(bit): bit for port in flat.top.ports if flat.top.directions.get(port) == "input"
              for bit in flat.top.bits(port) if bit in flat.ids}

    chains = []
    stitched = set()
    for source, sink in ports:
        try:
            flops, inversions = scan_shift.trace(flat, source, sink, [output for _, output in ports])
        except scan_shift.ChainError as error:
            raise HandoffError(f"scan chains of {level}: {error}")
        stitched.update(flops)
        clocks = sorted({clock_port(flat, index, inputs) for index in flops})
        chains.append({"input": source, "output": sink, "clock": " ".join(clocks), "inverted": inversions % 2,
                       "flops": [(instance_name(flat.cells[index][1]), flat.cells[index][0]) for index in flops]})
    scan_flops = {index for index, (_, _, pins) in enumerate(flat.cells) if "SI" in pins and "SE" in pins}
    if scan_flops - stitched:
        missing = sorted(instance_name(flat.cells[index][1]) for index in scan_flops - stitched)
        raise HandoffError(f"{level}: {len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
    blocks = {name: master for master, name, _ in flat.top.instances if master in partitions}
    return chains, blocks


def segments(level, chain, blocks, traced):
    """Rows of one chain: a flop each, and one row for each run through a partition's own chain."""
    rows = []
    flops = chain["flops"]
    position = 0
    while position < len(flops):
        name, master = flops[position]
        block = name.split("/", 1)[0]
        if block not in blocks:
            rows.append([chain["input"], position + 1, position + 1, name, master, ""])
            position += 1
            continue
        inner = name.split("/", 1)[1]
        match = [candidate for candidate in traced[blocks[block]] if candidate["flops"][0][0] == inner]
        if len(match) != 1:
            raise HandoffError(f"{level} {chain['input']}: {name} starts no chain of {blocks[block]}")
        length = len(match[0]["flops"])
        expected = [(f"{block}/{flop}", cell) for flop, cell in match[0]["flops"]]
        if flops[position:position + length] != expected:
            raise HandoffError(f"{level} {chain['input']}: the run through {block} leaves the order of "
                               f"{blocks[block]} chain {match[0]['input']}")
        rows.append([chain["input"], position + 1, position + length, block, blocks[block], match[0]["input"]])
        position += length
    return rows


def scan_description(args):
    traced = {}
    summary = []
    for number, level in enumerate(args.level):
        partitions = args.level[:number]
        started = time.monotonic()
        chains, blocks = trace_level(args, level, partitions)
        traced[level] = chains
        check_against_shift(args, level, chains)

        buffer = io.StringIO()
        buffer.write(f"# Scan chains of {level} in shift order from scan-in, traced in its routed netlist by "
                     f"make handoff\n")
        table = csv.writer(buffer, lineterminator="\n")
        table.writerow(["scan_in", "first", "last", "instance", "cell", "partition_chain"])
        for chain in chains:
            table.writerows(segments(level, chain, blocks, traced))
        write(args.out / "scan" / f"{level}.csv", buffer.getvalue())

        # Every flop by name where the chains run through partitions
        if blocks:
            buffer = io.StringIO()
            buffer.write(f"# Scan chains of {level} in shift order from scan-in, every flop by name, traced in the "
                         f"routed netlists by make handoff\n")
            table = csv.writer(buffer, lineterminator="\n")
            table.writerow(["scan_in", "position", "instance", "cell"])
            for chain in chains:
                table.writerows([chain["input"], position, name, cell]
                                for position, (name, cell) in enumerate(chain["flops"], 1))
            write(args.out / "scan" / f"{level}_flat.csv", buffer.getvalue())

        for chain in chains:
            summary.append([level, chain["input"], chain["output"], chain["clock"], len(chain["flops"]),
                            "yes" if chain["inverted"] else "no"])
        lengths = sorted(len(chain["flops"]) for chain in chains)
        print(f"handoff: {len(chains)} scan chains of {level}, {lengths[0]} to {lengths[-1]} flops, traced in "
              f"{time.monotonic() - started:.0f} s")

    buffer = io.StringIO()
    buffer.write("# Scan chains of both levels, traced in their routed netlists by make handoff\n")
    table = csv.writer(buffer, lineterminator="\n")
    table.writerow(["level", "scan_in", "scan_out", "clock", "flops", "inverted"])
    table.writerows(summary)
    write(args.out / "scan" / "chains.csv", buffer.getvalue())


def check_against_shift(args, level, chains):
    """The scan shift check must have shifted the same chains."""
    name = args.scan_check.get(level)
    if not name:
        raise HandoffError(f"no scan shift check is named for {level}")
    path = require(args.checks / name / "summary.json")
    try:
        shifted = {chain["input"]: chain for chain in json.loads(path.read_text())["chains"]}
    except (ValueError, KeyError, TypeError) as error:
        raise HandoffError(f"{path}: cannot read ({error})")
    for chain in chains:
        other = shifted.get(chain["input"])
        if not other or (other["length"], other["inverted"]) != (len(chain["flops"]), chain["inverted"]):
            raise HandoffError(f"{path}: chain {chain['input']} differs from the routed netlist of {level}; "
                               f"the scan shift check ran on another netlist")


# Sign-off and check results

def verdict_line(report):
    """The verdict line as the sign-off command prints it."""
    groups = {"pass": [], "fail": [], "n/a": []}
    for name, check in report["checks"].items():
        status = {"error": "fail"}.get(check["status"], check["status"])
        if status not in groups:
            raise HandoffError(f"sign-off check {name} has the unknown status {check['status']!r}")
        groups[status].append(name)
    line = f"SIGNOFF {report['verdict']} {report['name']}"
    if report["verdict"] != "PASS":
        line += " (not signed off)"
    parts = [f"{len(groups['pass'])} passed"]
    for label, names in [("failed", groups["fail"]), ("not applicable", groups["n/a"]),
                         ("not run", report.get("not_run", []))]:
        if names:
            parts.append(f"{label}: {', '.join(names)}")
    return line + ": " + "; ".join(parts)


def wrapped(label, names, width=100):
    lines = []
    line = f"{label}:"
    for name in names:
        if len(line) + len(name) + 2 > width:
            lines.append(line + ",")
            line = "   "
        line += ("" if line.endswith(":") or line == "   " else ",") + " " + name
    return lines + [line]


def signoff_excerpt(level, report):
    lines = [f"# Sign-off of {level}, an excerpt of its report written by make handoff",
             verdict_line(report),
             f"signoff {report.get('version', '?')}, release run: {'yes' if report.get('release') else 'no'}", ""]
    failing = []
    for status, label in [("pass", "passed"), ("fail", "failed"), ("error", "stopped by an error"),
                          ("n/a", "not applicable")]:
        names = [name for name, check in report["checks"].items() if check["status"] == status]
        if names:
            lines += wrapped(label, names)
        if status in ("fail", "error"):
            failing += [f"  {name} {item['name']}: {item.get('text', '')}" for name in names
                        for item in report["checks"][name]["items"] if item["status"] != "pass"]
    if report.get("not_run"):
        lines += wrapped("not run", report["not_run"])
    if failing:
        lines += ["", "Failing items"] + failing[:20]
        if len(failing) > 20:
            lines.append(f"  and {len(failing) - 20} more in the report")
    lines += ["", "Figures"]
    figures = report.get("figures", {})
    for name in FIGURES:
        value = figures.get(name)
        shown = "-" if value is None else f"{value:.6g}" if isinstance(value, float) else str(value)
        lines.append(f"  {name:28}{shown}")
    return "\n".join(lines) + "\n"


def session_line(session):
    endpoint = session.get("endpoint", "").rsplit(" ", 1)[0]
    worst = float(session["worst"])
    text = (f"{session['mode']} {session['side']} at {session['corner'].upper()} {worst:+.3f} ps"
            f"{' at ' + endpoint if endpoint else ''}")
    return text if session.get("complete") else text + " (incomplete)"


def check_excerpt(name, summary):
    failures = summary["failures"]
    lines = []
    if name.startswith("flat-timing"):
        lines = [session_line(session) for session in summary["sessions"]]
        failures = failures or [f"{session['mode']} {session['side']} incomplete"
                                for session in summary["sessions"] if not session.get("complete")]
    elif name.startswith("skew"):
        for session in summary["sessions"]:
            lines += [f"{entry['clock']} at {session['corner'].upper()} {entry['skew']} ps over "
                      f"{entry['registers']} registers" for entry in session["skew"]]
    elif name.startswith("scan-shift"):
        lengths = sorted(chain["length"] or 0 for chain in summary["chains"])
        lines = [f"{len(lengths)} chains of {lengths[0]} to {lengths[-1]} flops, {summary['scan_flops']} scan "
                 f"flops, {summary['cycles']} shift cycles simulated"]
    elif name.startswith("x-check"):
        lines = [f"{summary['unknown']} unknown of {len(summary['watched'])} watched signals, "
                 f"{summary['cycles']} cycles after reset"]
    verdict = "FAIL" if failures else "PASS"
    text = [f"{name:17}{verdict}  {lines[0] if lines else ''}"] + [" " * 23 + line for line in lines[1:]]
    return text + [" " * 23 + "FAIL " + failure for failure in failures[:5]]


def results(args, reports):
    for level, report in reports.reports.items():
        write(args.out / "signoff" / f"{level}.txt", signoff_excerpt(level, report))
        print("handoff: " + verdict_line(report))

    lines = ["# Own checks of both levels, an excerpt of their summaries written by make handoff"]
    for name in args.check:
        folder = args.checks / name
        target = args.out / "checks" / f"{name}.json"
        copy(folder / "summary.json", target)
        for extra in sorted(folder.glob("*.results")):
            copy(extra, args.out / "checks" / name / extra.name)
        try:
            lines += check_excerpt(name, json.loads(target.read_text()))
        except (ValueError, KeyError, TypeError, IndexError) as error:
            raise HandoffError(f"{folder / 'summary.json'}: cannot read ({error!r})")
    write(args.out / "signoff" / "checks.txt", "\n".join(lines) + "\n")
    print("\n".join("handoff: " + line.strip() for line in lines[1:] if not line.startswith(" ")))


# Manifest

def package_files(folder):
    files = {}
    for path in sorted(folder.rglob("*")):
        name = path.relative_to(folder).as_posix()
        if path.is_file() and name != MANIFEST and WORK not in path.relative_to(folder).parts:
            files[name] = path
    return files


def git(*arguments):
    process = subprocess.run(["git", "--no-optional-locks", "-C", str(ROOT), *arguments],
                             capture_output=True, text=True)
    if process.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)}: {process.stderr.strip()}")
    return process.stdout


def write_manifest(args):
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changed else f"{len(changed)} paths changed or untracked"
    buffer = io.StringIO()
    buffer.write("# Hand-off manifest of belitung-eq, written by make handoff; do not edit\n")
    buffer.write(f"# run: {args.run}\n")
    buffer.write(f"# commit: {commit} ({state})\n")
    table = csv.writer(buffer, lineterminator="\n")
    table.writerow(MANIFEST_COLUMNS)
    files = package_files(args.out)
    for name, path in files.items():
        table.writerow([name, path.stat().st_size, digest(path)])
    write(args.out / MANIFEST, buffer.getvalue())
    total = sum(path.stat().st_size for path in files.values())
    print(f"handoff: {MANIFEST} lists {len(files)} files, {total / 1e6:.1f} MB; run {args.run}, commit "
          f"{commit[:12]} ({state})")


def read_manifest(path):
    """Files of a manifest by path, each with its size and checksum, and its comment lines."""
    if not path.is_file():
        raise HandoffError(f"no manifest {path}")
    lines = path.read_text().splitlines()
    notes = [line for line in lines if line.startswith("#")]
    rows = list(csv.reader(line for line in lines if not line.startswith("#")))
    if not rows or rows[0] != MANIFEST_COLUMNS:
        raise HandoffError(f"{path}: the first row is not {','.join(MANIFEST_COLUMNS)}")
    files = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3 or not row[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", row[2]) or row[0] in files:
            raise HandoffError(f"{path}: cannot read row {number}: {','.join(row)}")
        files[row[0]] = (int(row[1]), row[2])
    return files, notes


def differences(manifest, folder):
    listed, _ = read_manifest(manifest)
    present = package_files(folder)
    found = []
    for name in sorted(set(listed) | set(present)):
        if name not in present:
            found.append(f"missing in {folder}: {name}")
        elif name not in listed:
            found.append(f"not in the manifest: {name}")
        else:
            size, checksum = listed[name]
            actual = present[name].stat().st_size
            if actual != size:
                found.append(f"size differs: {name} ({size} bytes in the manifest, {actual} here)")
            elif digest(present[name]) != checksum:
                found.append(f"checksum differs: {name}")
    return found, len(listed)


# Spare cells: instance, kind, place, clock and chain position of each

def spare_maps(args, definitions):
    clusters = dict((level, values[0]) for level, values in pairs(args.spares, "spares").items())
    chains = args.chains  # already taken apart by level in main()
    for number, level in enumerate(args.level):
        if level not in clusters:
            raise HandoffError(f"no spare cluster count for {level} (--spares {level}:N)")
        netlists = [args.out / name / f"{name}.v" for name in args.level[:number + 1]]
        command = [sys.executable, str(ROOT / "scripts" / "spare_map.py"), "--def", str(definitions[level]),
                   "--top", level, "--clusters", clusters[level], "--out", str(args.out / "spares" / f"{level}.csv")]
        for netlist in netlists:
            command += ["--netlist", str(netlist)]
        for chain in chains.get(level, []):
            command += ["--chains", chain]
        (args.out / "spares").mkdir(parents=True, exist_ok=True)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise HandoffError(f"spare map of {level} failed: {(result.stdout + result.stderr).strip()}")
        print(result.stdout.strip())


# Commands

def package(args):
    if not args.run.strip() or re.search(r"[\s,]", args.run):
        raise HandoffError(f"the run name {args.run!r} must be one word")
    for entry in list(args.out.iterdir()) if args.out.is_dir() else []:
        if entry.name != "views":
            shutil.rmtree(entry) if entry.is_dir() else entry.unlink()
    (args.out / WORK).mkdir(parents=True)

    reports = Reports(args)
    check_views(args, reports)
    definitions = {level: level_files(args, reports, level) for level in args.level}
    for number, level in enumerate(args.level):
        lefs = args.lef + [args.out / "views" / f"{partition}.lef" for partition in args.level[:number]]
        physical_netlist(args, level, definitions[level], lefs)
    pin_table(args, definitions)
    scan_description(args)
    spare_maps(args, definitions)
    results(args, reports)

    shutil.rmtree(args.out / WORK)
    write_manifest(args)


def commit(args):
    found, count = differences(args.out / MANIFEST, args.out)
    if found:
        raise HandoffError(f"{args.out} no longer matches its manifest ({found[0]}); run make handoff again")
    target = args.into
    for name in ["views", "pins", "scan", "signoff", "spares"]:
        if (target / name).is_dir():
            shutil.rmtree(target / name)
    selected = [name for name in package_files(args.out) if any(re.fullmatch(rule, name) for rule in COMMITTED)]
    for name in selected + [MANIFEST]:
        copy(args.out / name, target / name)
    total = sum((target / name).stat().st_size for name in selected + [MANIFEST])
    print(f"handoff commit: {len(selected) + 1} files into {target}, {total / 1e6:.1f} MB")


def compare(args):
    found, count = differences(args.manifest, args.out)
    _, notes = read_manifest(args.manifest)
    print(f"manifest {args.manifest}: " + "; ".join(note.lstrip("# ") for note in notes[1:]))
    for line in found:
        print(line)
    if found:
        print(f"hand-off compare: FAIL, {len(found)} differences")
        sys.exit(1)
    print(f"hand-off compare: PASS, {count} files equal to the manifest")


def pairs(values, what):
    table = {}
    for value in values:
        level, separator, rest = value.partition(":")
        if not separator or not rest:
            raise HandoffError(f"{what} {value!r} is not LEVEL:VALUE")
        table.setdefault(level, []).append(rest)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--variant", action="append", default=[], metavar="LEVEL=NAME",
                        help="a level whose layout is the flow variant NAME, an ECO")
    parser.add_argument("--checks", type=pathlib.Path, help="folder of the own checks; default BUILD/checks")
    commands = parser.add_subparsers(dest="command", required=True)

    views = commands.add_parser("views", help="copy each level's abstract and timing models")
    views.add_argument("--level", action="append", required=True)

    whole = commands.add_parser("package", help="assemble the whole hand-off")
    whole.add_argument("--level", action="append", required=True, help="levels, partitions first")
    whole.add_argument("--run", required=True)
    whole.add_argument("--lef", action="append", type=pathlib.Path, required=True,
                       help="technology, cell and macro LEFs, technology first")
    whole.add_argument("--chains", action="append", required=True, metavar="LEVEL:INPUT:OUTPUT")
    whole.add_argument("--scan-check", action="append", required=True, metavar="LEVEL:NAME",
                       help="the scan shift check of each level, in the checks folder")
    whole.add_argument("--check", action="append", required=True, help="own checks whose summaries go along")
    whole.add_argument("--spares", action="append", required=True, metavar="LEVEL:CLUSTERS",
                       help="spare clusters that each level holds, for its spare-cell map")
    whole.add_argument("--openroad", default="openroad")
    whole.add_argument("--threads", type=int, default=4)

    keep = commands.add_parser("commit", help="copy what the checkout keeps")
    keep.add_argument("--into", type=pathlib.Path, default=ROOT / "handoff")

    check = commands.add_parser("compare", help="compare the package with a manifest")
    check.add_argument("--manifest", type=pathlib.Path, default=ROOT / "handoff" / MANIFEST)

    args = parser.parse_args()
    args.build = args.build if args.build.is_absolute() else ROOT / args.build
    args.out = args.out if args.out.is_absolute() else ROOT / args.out
    args.checks = args.build / "checks" if args.checks is None else args.checks
    args.checks = args.checks if args.checks.is_absolute() else ROOT / args.checks
    try:
        variants = [value.partition("=") for value in args.variant]
        if any(not level or not separator or not name for level, separator, name in variants):
            raise HandoffError(f"--variant takes LEVEL=NAME, not {' '.join(args.variant)}")
        args.variant = {level: name for level, _, name in variants}
        if args.command == "views":
            copy_views(args)
        elif args.command == "package":
            args.chains = pairs(args.chains, "--chains")
            args.scan_check = {level: names[0] for level, names in pairs(args.scan_check, "--scan-check").items()}
            for lef in args.lef:
                require(lef)
            package(args)
        elif args.command == "commit":
            commit(args)
        else:
            compare(args)
    except HandoffError as error:
        print(f"hand-off {args.command}: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
