#!/usr/bin/env python3
"""Release 2.0's goals that sign-off gives no figure for: hold cells, placed cells, leakage and flat setup."""

import argparse
import collections
import json
import math
import pathlib
import re
import sys

TILE = "eq_tile"
TOP = "belitung_eq"
LEVELS = (TILE, TOP)
TILE_COPIES = 8

# Release 1.1's hold buffers and delay cells by level, run 012
HOLD_RELEASE_1_1 = {TILE: 2867, TOP: 3328}
# Hold cells of each level at most about half of release 1.1's
HOLD_MAX = {TILE: 1430, TOP: 1668}

# Release 1.1's placed cells by level without macros and physical cells, run 012
CELLS_RELEASE_1_1 = {TILE: 23429, TOP: 30975}
# Release 1.1's block of eight tiles and the top, run 012
CELLS_BLOCK_RELEASE_1_1 = TILE_COPIES * CELLS_RELEASE_1_1[TILE] + CELLS_RELEASE_1_1[TOP]
# Block without its spare cells at most 5% under release 1.1's
CELLS_MAX = 207480

# Release 1.1's leakage at TT of each level's own standard cells in uW, run 012's sign-off
LEAKAGE_RELEASE_1_1 = {TILE: 22.994, TOP: 25.307}
# Leakage of each level at least this share under release 1.1's
LEAKAGE_CUT = 0.20

# Release 1.1's worst flat setup slack at SS in ps, run 012
FLAT_SETUP_RELEASE_1_1 = 27.5
# Flat setup slack at SS at least +20 ps, as at each level
FLAT_SETUP_MIN = 20.0

MACROS = ("eq_tile", "fakeregfile")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARE = "spare_"
FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def level_files(items, option):
    files = {}
    for item in items:
        level, separator, path = item.partition("=")
        if not separator or not path:
            raise SystemExit(f"goals: {option} takes LEVEL=FILE, not {item}")
        files[level] = path
    return files


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")


def read_hold(path):
    """Hold cells by class, as the hold class script writes them"""
    try:
        counts = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is no JSON ({error})")
    if not isinstance(counts, dict) or "total" not in counts:
        raise InputError(f"{path} has no total")
    for name, value in counts.items():
        if type(value) is not int or value < 0:
            raise InputError(f"{path}: {name} is {value!r}, not a count")
    total = counts.pop("total")
    if sum(counts.values()) != total:
        raise InputError(f"{path}: the classes add up to {sum(counts.values())}, the total is {total}")
    return total, counts


def read_components(path):
    """Design name and the (instance, master) of each component of a DEF"""
    design = None
    expected = None
    found = []
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if expected is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                heading = re.fullmatch(r"COMPONENTS (\d+) ;", text)
                if heading:
                    expected = int(heading.group(1))
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not text or text.startswith("#"):
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            match = re.fullmatch(r"-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;", statement.strip())
            if not match:
                raise InputError(f"{path}: unparsed component {statement.strip()!r}")
            found.append((match.group(1), match.group(2)))
            statement = ""
        else:
            if expected is not None:
                raise InputError(f"{path}: the COMPONENTS section has no end")
    if expected is None:
        raise InputError(f"{path} has no COMPONENTS section")
    if statement:
        raise InputError(f"{path}: unparsed component {statement.strip()!r}")
    if len(found) != expected:
        raise InputError(f"{path} declares {expected} components, {len(found)} read")
    return design, found


def count_cells(path, level):
    """Placed cells and spares of a level, and its tile instances"""
    try:
        design, components = read_components(path)
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    if design != level:
        raise InputError(f"{path} holds design {design}, not {level}")
    placed = spares = 0
    tiles = []
    for instance, master in components:
        if master.startswith(MACROS):
            if master.startswith(TILE):
                tiles.append(instance)
            continue
        if master.startswith(PHYSICAL):
            continue
        leaf = re.split(r"[/.]", instance.replace("\\", ""))[-1]
        if leaf.startswith(SPARE):
            spares += 1
        else:
            placed += 1
    return placed, spares, tiles


def read_leakage(path):
    """Leakage in uW of a level's own standard cells, in all and by threshold voltage"""
    lines = [line for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        raise InputError(f"{path} has no header line " + "\t".join(POWER_COLUMNS).replace("\t", " "))
    column = POWER_COLUMNS.index("leakage_w")
    split = collections.Counter({name: 0.0 for _, name in FLAVOURS})
    cells = 0
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            leakage = float(fields[column]) if len(fields) == len(POWER_COLUMNS) else math.nan
        except ValueError:
            leakage = math.nan
        if not math.isfinite(leakage) or leakage < 0:
            raise InputError(f"{path}: unparsed line {line!r}")
        cell = fields[1]
        if cell.startswith(MACROS):
            continue
        flavour = next((name for suffix, name in FLAVOURS if cell.endswith(suffix)), None)
        if flavour is None:
            raise InputError(f"{path}: {cell} is of no known threshold voltage")
        split[flavour] += leakage * 1e6
        cells += 1
    if cells == 0:
        raise InputError(f"{path} lists no standard cells")
    return sum(split.values()), split, cells


def worst_flat_setup(path, corner="ss"):
    """Worst setup slack at a corner over every class in every mode, with its class and mode"""
    try:
        document = json.loads(read_text(path))
        modes, classes, rows = document["modes"], document["classes"], document["rows"]
        if corner not in document["corners"]:
            raise InputError(f"{path} has no corner {corner}")
        found = {(row["mode"], row["class"]): row for row in rows
                 if row["corner"] == corner and row["side"] == "setup"}
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is no JSON ({error})")
    except (KeyError, TypeError) as error:
        raise InputError(f"{path} is not a flat class table (no {error})")
    missing = [f"{mode} {name}" for mode in modes for name in classes if (mode, name) not in found]
    if missing:
        raise InputError(f"{path} has no {corner} setup row for " + ", ".join(missing[:3])
                         + (f" and {len(missing) - 3} more" if len(missing) > 3 else ""))
    slacks = []
    for (mode, name), row in found.items():
        if not row.get("paths"):
            continue
        worst = row.get("worst")
        if type(worst) not in (int, float) or not math.isfinite(worst):
            raise InputError(f"{path}: {mode} {name} has paths but no worst slack ({worst!r})")
        slacks.append((worst, mode, name))
    if not slacks:
        raise InputError(f"{path} has no {corner} setup path")
    return min(slacks)


def verdict(good):
    return "PASS" if good else "FAIL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hold", action="append", default=[], metavar="LEVEL=FILE",
                        help="hold cells by class, as JSON")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="final DEF")
    parser.add_argument("--copies", action="append", default=[f"{TILE}={TILE_COPIES}"], metavar="LEVEL=COUNT",
                        help="instances of a hardened level in the block")
    parser.add_argument("--power", action="append", default=[], metavar="LEVEL=FILE",
                        help="sign-off's power by instance at TT")
    parser.add_argument("--flat", help="class table of the flat timing check, as JSON")
    parser.add_argument("--flat-setup-min", type=float, default=FLAT_SETUP_MIN, help="in ps")
    parser.add_argument("--cells-max", type=int, default=CELLS_MAX, help="placed cells of the block")
    args = parser.parse_args()

    copies = {}
    for item in args.copies:
        level, _, count = item.partition("=")
        if level not in LEVELS or not count.isdigit():
            raise SystemExit(f"goals: --copies takes {TILE}=COUNT, not {item}")
        copies[level] = int(count)
    inputs = {"hold": level_files(args.hold, "--hold"), "def": level_files(args.defs, "--def"),
              "power": level_files(args.power, "--power")}

    failed = False

    def report(line, good):
        nonlocal failed
        failed |= not good
        print(f"{line}: {verdict(good)}")

    def level_inputs(kind):
        """Level and file of each level given, with a FAIL line for each level left out or unknown"""
        given = inputs[kind]
        for level in sorted(set(given) - set(LEVELS)):
            report(f"{kind} {level}: no such level", False)
        for level in LEVELS:
            if level in given:
                yield level, given[level]
            else:
                report(f"{kind} {level}: no file given (--{kind} {level}=FILE)", False)

    # Hold cells
    for level, path in level_inputs("hold"):
        try:
            total, classes = read_hold(path)
        except InputError as error:
            report(f"hold {level}: {error}", False)
            continue
        split = ", ".join(f"{name} {count:,}" for name, count in sorted(classes.items()))
        report(f"{'hold ' + level:20}{total:7,} cells, at most {HOLD_MAX[level]:,} "
               f"(release 1.1 {HOLD_RELEASE_1_1[level]:,}; {split})", total <= HOLD_MAX[level])

    # Placed cells
    counts = {}
    for level, path in level_inputs("def"):
        try:
            counts[level] = count_cells(path, level)
        except InputError as error:
            report(f"cells {level}: {error}", False)
            continue
        placed, spares, _ = counts[level]
        print(f"{'cells ' + level:20}{placed:7,} placed, spares {spares:,} "
              f"(release 1.1 {CELLS_RELEASE_1_1[level]:,})")
    if TOP in counts:
        tiles = len(counts[TOP][2])
        if tiles != copies[TILE]:
            report(f"cells: {tiles} instances of {TILE} in the top, {copies[TILE]} given", False)
    if set(LEVELS) <= set(counts):
        block = sum(copies.get(level, 1) * counts[level][0] for level in LEVELS)
        spares = sum(copies.get(level, 1) * counts[level][1] for level in LEVELS)
        report(f"{'cells block':20}{block:7,} placed ({copies[TILE]} x {counts[TILE][0]:,} + {counts[TOP][0]:,}), "
               f"spares {spares:,}, at most {args.cells_max:,} (release 1.1 {CELLS_BLOCK_RELEASE_1_1:,})",
               block <= args.cells_max)
    else:
        report("cells block: no count without both levels", False)

    # Leakage
    for level, path in level_inputs("power"):
        try:
            leakage, split, cells = read_leakage(path)
        except InputError as error:
            report(f"leakage {level}: {error}", False)
            continue
        bound = LEAKAGE_RELEASE_1_1[level] * (1 - LEAKAGE_CUT)
        change = round(100 * (leakage / LEAKAGE_RELEASE_1_1[level] - 1), 1) + 0.0
        flavours = ", ".join(f"{name} {split[name]:.3f}" for _, name in FLAVOURS)
        report(f"{'leakage ' + level:20}{leakage:7.3f} uW of {cells:,} cells ({flavours}), {change:+.1f}% against "
               f"release 1.1 {LEAKAGE_RELEASE_1_1[level]:.3f}, at most {bound:.3f} ({-100 * LEAKAGE_CUT:+.0f}%)",
               leakage <= bound)

    # Flat setup at SS
    if not args.flat:
        report("flat setup ss: no file given (--flat FILE)", False)
    else:
        try:
            worst, mode, name = worst_flat_setup(args.flat)
            report(f"{'flat setup ss':20}{worst:+7.1f} ps ({mode} {name}), at least {args.flat_setup_min:+.1f} "
                   f"(release 1.1 {FLAT_SETUP_RELEASE_1_1:+.1f})", worst >= args.flat_setup_min)
        except InputError as error:
            report(f"flat setup ss: {error}", False)

    print(f"goals: {verdict(not failed)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
