#!/usr/bin/env python3
"""Flat timing and clock skew across the hierarchy: the top's netlist with each partition instance linked in.

Each mode is timed at each corner in a session of its own (one corner per session), for setup and for
hold. The paths are split into classes by where they start and end: inside one partition instance, from
one instance to another (by column of the floorplan and direction), between the strip (the top's own
registers and SRAMs) and the instances of a row, inside the strip, and to or from the ports. The worst
path of each class is reported apart, with the number of its endpoints under the margin.
"""

import argparse
import json
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
SIDES = ("setup", "hold")
PORT = "port"
STRIP = "strip"


def instances_of(netlist, module):
    pattern = re.compile(rf"^\s*{re.escape(module)}\s+(\\\S+\s|[\w$]+)\s*\(", re.M)
    text = pathlib.Path(netlist).read_text()
    return [name.strip() for name in pattern.findall(text)]


def stamp(paths):
    return {str(path): (os.stat(path).st_mtime_ns, os.stat(path).st_size) for path in paths}


def read_floorplan(path, instances):
    """Lower-left corner of each instance, from the COMPONENTS section of a DEF."""
    places = {}
    statement = ""
    inside = False
    component = re.compile(r"-\s+(\S+)\s+\S+.*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                inside = text.startswith("COMPONENTS ")
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            match = component.match(statement.strip())
            statement = ""
            if match and match.group(1).replace("\\", "") in instances:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def grid_of(places):
    """Column name and row number of each instance: columns from west to east, rows from south to north."""
    xs = sorted({x for x, _ in places.values()})
    ys = sorted({y for _, y in places.values()})
    names = ["west", "east"] if len(xs) == 2 else [f"column{index}" for index in range(len(xs))]
    grid = {instance: (names[xs.index(x)], ys.index(y)) for instance, (x, y) in places.items()}
    return grid, names


def class_of(start, end, grid):
    """Class of the paths from region start to region end (a port, the strip or a partition instance)."""
    if start == PORT and end == PORT:
        return "port_to_port"
    if start in (PORT, STRIP) and end in (PORT, STRIP):
        return "inside_strip" if start == end else f"{start}_to_{end}"
    if start in (PORT, STRIP):
        return f"{start}_to_tile.row{grid[end][1]}"
    if end in (PORT, STRIP):
        return f"tile_to_{end}.row{grid[start][1]}"
    if start == end:
        return "inside_tile"
    (start_column, start_row), (end_column, end_row) = grid[start], grid[end]
    if start_column != end_column:
        return f"tile_to_tile.{start_column}_to_{end_column}"
    rows = end_row - start_row
    direction = "up" if rows > 0 else "down"
    return f"tile_to_tile.{start_column}.{direction}" + (str(abs(rows)) if abs(rows) > 1 else "")


def expected_classes(grid, columns):
    """The classes that the floorplan calls for, in the order of the table."""
    expected = []
    for column in columns:
        rows = {row for name, row in grid.values() if name == column}
        if any(row + 1 in rows for row in rows):
            expected += [f"tile_to_tile.{column}.up", f"tile_to_tile.{column}.down"]
    return expected + ["strip_to_tile.row0", "tile_to_strip.row0", "inside_tile", "inside_strip"]


def region_of_pin(name, instances):
    if "/" not in name:
        return PORT
    head = name.split("/", 1)[0]
    return head if head in instances else STRIP


def run_session(args, mode, sdc, corner, skew, classes, folder):
    name = f"{mode}_{corner}"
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
        "FLAT_SKEW": "1" if skew else "0",
        "FLAT_CLASSES": str(classes) if classes else "",
        "FLAT_MARGIN": repr(args.margin),
        "FLAT_RESULTS": str(results),
        "FLAT_REPORT": str(folder / f"{name}.rpt"),
    })
    command = shlex.split(args.timer) + [str(HERE / "flat_timing.tcl")]
    start = time.monotonic()
    timed_out = False
    with open(folder / f"{name}.log", "w") as log:
        try:
            process = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=args.timeout, cwd=folder)
            returncode = process.returncode
        except subprocess.TimeoutExpired:
            timed_out, returncode = True, None
    seconds = time.monotonic() - start

    found = {"name": name, "mode": mode, "corner": corner, "seconds": round(seconds, 1), "timed_out": timed_out,
             "skew": [], "macro_skew": [], "unannotated_pins": [], "unclocked_pins": [], "regions": {},
             "sides": {side: {"classes": {}, "stray_groups": []} for side in SIDES}, "unparsed": []}
    lines = results.read_text().splitlines() if results.exists() else []
    for line in lines:
        if line.startswith("class\t"):
            fields = line.split("\t")
            if len(fields) == 4 and fields[3] == "none" and fields[1] in SIDES:
                found["sides"][fields[1]]["classes"][fields[2]] = None
            elif len(fields) == 9 and fields[1] in SIDES and number(fields[3]) is not None \
                    and fields[4].isdigit():
                found["sides"][fields[1]]["classes"][fields[2]] = {
                    "worst": number(fields[3]), "under_margin": int(fields[4]), "start": fields[5],
                    "end": fields[6], "start_clock": fields[7], "end_clock": fields[8]}
            else:
                found["unparsed"].append(line)
            continue
        key, _, value = line.partition(" ")
        if key in ("skew", "macro_skew"):
            clock, count, early, early_pin, late, late_pin = value.split(" ")
            found[key].append({"clock": clock, "registers": int(count),
                               "earliest": float(early), "earliest_pin": early_pin,
                               "latest": float(late), "latest_pin": late_pin,
                               "skew": round(float(late) - float(early), 1)})
        elif key in ("unannotated_pin", "unclocked_pin"):
            found[key + "s"].append(value)
        elif key in ("worst", "total", "endpoint", "stray_group"):
            side, _, value = value.partition(" ")
            if side not in SIDES:
                found["unparsed"].append(line)
            elif key == "stray_group":
                found["sides"][side]["stray_groups"].append(value)
            else:
                found["sides"][side][key] = value
        elif key == "region":
            region, _, count = value.partition(" ")
            found["regions"][region] = int(count)
        else:
            found[key] = value
    found["complete"] = returncode == 0 and "done" in found
    return found


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return None if math.isnan(value) else value


def cell(entry):
    if entry is None:
        return "no paths"
    if entry == "missing":
        return "missing"
    return f"{entry['worst']:.1f} ({entry['under_margin']})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--floorplan", required=True,
                        help="the top's DEF; its component locations give each instance's column and row")
    parser.add_argument("--partition", required=True, help="module of the hardened partition")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--instances", nargs="*", help="partition instances; default every one in the top netlist")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--corners", help="corners to time, each in a session of its own for setup and hold, "
                                          "parted by commas; default every corner with libraries")
    parser.add_argument("--margin", type=float, default=20.0,
                        help="endpoints with less slack than this are counted in each class, in time units")
    parser.add_argument("--skew-limit", type=float, required=True, help="in the libraries' time unit")
    parser.add_argument("--checks", default="timing,skew", help="what decides the result: timing, skew or both")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for key in ("top_netlist", "top_spef", "partition_netlist", "partition_spef", "floorplan"):
        setattr(args, key, os.path.abspath(getattr(args, key)))
    modes = [item.split("=", 1) for item in args.sdc]
    modes = [(mode, os.path.abspath(sdc)) for mode, sdc in modes]
    libraries = {}
    for item in args.liberty:
        corner, path = item.split("=", 1)
        libraries.setdefault(corner, []).append(os.path.abspath(path))
    args.liberty = libraries
    corners = args.corners.split(",") if args.corners else list(libraries)
    for corner in corners:
        if corner not in libraries:
            parser.error(f"no libraries for corner {corner}")
    checks = set(args.checks.split(","))
    if not checks or checks - {"timing", "skew"}:
        parser.error(f"unknown checks {args.checks}")

    inputs = [args.top_netlist, args.top_spef, args.partition_netlist, args.partition_spef, args.floorplan]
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

    # Column and row of each instance, from where the floorplan puts it
    places = read_floorplan(args.floorplan, set(args.instances))
    unplaced = [instance for instance in args.instances if instance not in places]
    if unplaced:
        print(f"flat timing: {args.floorplan} does not place " + ", ".join(unplaced))
        sys.exit(1)
    grid, columns = grid_of(places)
    seats = {}
    for instance, seat in grid.items():
        seats.setdefault(seat, []).append(instance)
    shared = [" and ".join(names) for names in seats.values() if len(names) > 1]
    if shared:
        print("flat timing: instances share a column and row: " + ", ".join(shared))
        sys.exit(1)

    folder = pathlib.Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # Every start region to every end region belongs to one class; the timer groups the paths by them
    regions = [PORT, STRIP] + list(args.instances)
    pairs = [(class_of(start, end, grid), start, end) for start in regions for end in regions]
    expected = expected_classes(grid, columns)
    classes = expected + sorted({name for name, _, _ in pairs} - set(expected))
    class_file = None
    if "timing" in checks:
        class_file = folder / "classes.pairs"
        class_file.write_text("".join(f"{name} {start} {end}\n" for name, start, end in pairs))
    else:
        modes = modes[:1]

    # Each mode at each corner, setup and hold in the same session; skew in the first mode
    sessions = []
    for index, (mode, sdc) in enumerate(modes):
        for corner in corners:
            sessions.append(run_session(args, mode, sdc, corner, index == 0, class_file, folder))

    failures = []
    print(f"{'mode':8}{'corner':8}{'setup':>10}{'tns':>10}{'hold':>10}{'tns':>10}{'open':>6}  {'time':>6}")
    for session in sessions:
        label = f"{session['mode']} {session['corner']}"
        sides = session["sides"]
        print(f"{session['mode']:8}{session['corner']:8}"
              + "".join(f"{sides[side].get('worst', '-'):>10}{sides[side].get('total', '-'):>10}" for side in SIDES)
              + f"{session.get('unconstrained', '-'):>6}  {session['seconds']:5.0f}s")
        if not session["complete"]:
            reason = f"timed out after {args.timeout} s" if session["timed_out"] else "did not finish"
            failures.append(f"{label}: the session {reason} (see {session['name']}.log)")
            continue
        for line in session["unparsed"]:
            failures.append(f"{label}: unparsed result line {line!r}")
        for side in SIDES:
            if number(sides[side].get("worst")) is None:
                failures.append(f"{label} {side}: no worst slack ({sides[side].get('worst')})")
        if int(session.get("unannotated", "0")):
            failures.append(f"{label}: {session['unannotated']} loaded drivers without parasitics, such as "
                            + ", ".join(session["unannotated_pins"][:3]))
        if int(session.get("unclocked", "0")):
            failures.append(f"{label}: {session['unclocked']} registers without a clock, such as "
                            + ", ".join(session["unclocked_pins"][:3]))

    # The classes: worst path and endpoints under the margin, for each mode, corner and side
    table = []
    if "timing" in checks:
        for session in sessions:
            if not session["complete"]:
                continue
            label = f"{session['mode']} {session['corner']}"
            for side in SIDES:
                found = session["sides"][side]
                for group in found["stray_groups"]:
                    failures.append(f"{label} {side}: paths in group {group}, outside every class")
                for name in classes:
                    if name not in found["classes"]:
                        failures.append(f"{label} {side} {name}: no report of the class")
                        continue
                    entry = found["classes"][name]
                    row = {"class": name, "mode": session["mode"], "corner": session["corner"], "side": side,
                           "expected": name in expected, "paths": entry is not None}
                    if entry is not None:
                        row.update(entry)
                        regions_found = (region_of_pin(entry["start"], args.instances),
                                         region_of_pin(entry["end"], args.instances))
                        if class_of(*regions_found, grid) != name:
                            failures.append(f"{label} {side} {name}: the worst path, {entry['start']} to "
                                            f"{entry['end']}, is not of the class")
                        if entry["worst"] < 0:
                            failures.append(f"{label} {side} {name}: worst slack {entry['worst']:.1f} "
                                            f"({entry['start']} to {entry['end']}), endpoints under "
                                            f"{args.margin:g}: {entry['under_margin']}")
                    table.append(row)
                extra = set(found["classes"]) - set(classes)
                if extra:
                    failures.append(f"{label} {side}: reports of unknown classes " + ", ".join(sorted(extra)))
                # Every path is in a class, so the worst of the design is the worst of some class
                worst = number(found.get("worst"))
                slacks = [entry["worst"] for entry in found["classes"].values() if entry]
                if worst is not None and math.isfinite(worst) and (not slacks or worst < min(slacks) - 0.002):
                    failures.append(f"{label} {side}: the worst slack {worst} ({found.get('endpoint', '-')}) "
                                    "is in no class")

        # One row for each class, one column for each mode, corner and side
        print()
        lookup = {(row["class"], row["mode"], row["corner"], row["side"]): row for row in table}
        # A class is left out of the table only where every session reported it without paths
        shown = [name for name in classes
                 if name in expected or any(lookup.get((name, mode, corner, side), {"paths": True})["paths"]
                                            for mode, _ in modes for corner in corners for side in SIDES)]
        empty = [name for name in classes if name not in shown]
        text = class_table(shown, modes, corners, lookup, args.margin)
        print(text, end="")
        if empty:
            print("no paths in any mode, corner or side: " + ", ".join(empty))
        print("tiles: " + "; ".join(
            f"{column} " + ", ".join(f"row {row} {instance}" for instance, (name, row)
                                     in sorted(grid.items(), key=lambda item: item[1][1]) if name == column)
            for column in columns))
        write_class_files(folder, table, shown, text, empty, grid, classes, expected, modes, corners, args.margin)

    print()
    print(f"{'corner':8}{'clock':16}{'count':>6}{'skew':>8}  earliest and latest register (latency)")
    skew_seen = False
    for session in sessions:
        if session["mode"] != modes[0][0]:
            continue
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

    # sessions: one entry for each mode, corner and side, as the hand-off reads them, with the skew of a
    # corner in its first side; timer_sessions: one entry for each session of the timer
    checked = []
    for session in sessions:
        common = {key: value for key, value in session.items() if key not in ("sides", "skew", "macro_skew")}
        for side in SIDES:
            entry = dict(common, side=side, session=session["name"])
            entry.update({key: value for key, value in session["sides"][side].items() if key != "classes"})
            entry["skew"] = session["skew"] if side == SIDES[0] else []
            entry["macro_skew"] = session["macro_skew"] if side == SIDES[0] else []
            checked.append(entry)
    summary = {"instances": args.instances, "grid": {name: {"column": column, "row": row}
                                                    for name, (column, row) in grid.items()},
               "margin": args.margin, "sessions": checked, "timer_sessions": sessions, "classes": table,
               "failures": failures}
    (folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print()
    for failure in failures:
        print("FAIL " + failure)
    print(f"flat {' and '.join(sorted(checks))}: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


def class_table(names, modes, corners, lookup, margin):
    """Worst slack and, in brackets, the endpoints under the margin, of each class in each mode, corner, side."""
    width = max([len(name) for name in names] + [5]) + 2
    columns = [(mode, corner, side) for mode, _ in modes for corner in corners for side in SIDES]
    lines = [f"worst slack by class, with the endpoints under {margin:g} in brackets",
             " " * width + "".join(f"{mode + ' ' + corner:<24}" for mode, _ in modes for corner in corners),
             f"{'class':<{width}}" + "".join(f"{side:>11} " for _ in range(len(columns) // 2) for side in SIDES)]
    for name in names:
        cells = []
        for mode, corner, side in columns:
            row = lookup.get((name, mode, corner, side))
            cells.append(cell("missing" if row is None else row if row["paths"] else None))
        lines.append(f"{name:<{width}}" + "".join(f"{text:>11} " for text in cells))
    return "\n".join(line.rstrip() for line in lines) + "\n"


def write_class_files(folder, table, shown, text, empty, grid, classes, expected, modes, corners, margin):
    """The table as text, with the worst path of each class that has paths somewhere, and in full as JSON."""
    listing = [text]
    if empty:
        listing.append("no paths in any mode, corner or side: " + ", ".join(empty) + "\n")
    listing.append("\nworst path of each class: slack, endpoints under the margin, start and end (clock)\n")
    for row in (row for row in table if row["class"] in shown):
        where = f"{row['class']:<28} {row['mode']:<6} {row['corner']:<4} {row['side']:<6}"
        if not row["paths"]:
            listing.append(f"{where} no paths\n")
        else:
            listing.append(f"{where} {row['worst']:9.1f} {row['under_margin']:6d}  {row['start']} "
                           f"({row['start_clock']}) to {row['end']} ({row['end_clock']})\n")
    (folder / "classes.txt").write_text("".join(listing))
    document = {"margin": margin, "modes": [mode for mode, _ in modes], "corners": corners, "sides": list(SIDES),
                "grid": {name: {"column": column, "row": row} for name, (column, row) in grid.items()},
                "classes": classes, "expected": expected, "no_paths_anywhere": empty, "rows": table}
    (folder / "classes.json").write_text(json.dumps(document, indent=1) + "\n")


if __name__ == "__main__":
    main()
