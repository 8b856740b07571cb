#!/usr/bin/env python3
"""Leakage of a level's own standard cells at TT, from sign-off's power/instances.tsv."""

import argparse
import collections
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
FLAVOUR_ORDER = ["SLVT", "LVT", "RVT", "SRAM"]
KINDS = ["flop", "clock tree", "hold buffer", "spare", "other"]
MACROS = re.compile(r"^(eq_tile|fakeregfile)")
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|SRAM|R|L)$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|ram_clock|root_buf)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
HOLD_BUFFER = re.compile(r"^hold\d+$")


class Unreadable(Exception):
    pass


def kind(instance, cell):
    if CLOCK_TREE.match(instance) or cell.startswith("ICG"):
        return "clock tree"
    if instance.startswith("spare_"):
        return "spare"
    if FLOP.match(cell):
        return "flop"
    if HOLD_BUFFER.match(instance):
        return "hold buffer"
    return "other"


def read(path):
    """Leakage and counts by (kind, flavour) of the standard cells, and by cell of the macros"""
    cells = collections.defaultdict(lambda: [0.0, 0])
    macros = collections.defaultdict(lambda: [0.0, 0])
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unreadable(f"{path}:1: the header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            instance, cell = fields[0], fields[1]
            leakage = float(fields[4])
            [float(value) for value in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path}:{number}: not a row of instance, cell and four powers: {line!r}")
        if MACROS.match(cell):
            macros[cell][0] += leakage
            macros[cell][1] += 1
            continue
        match = CELL.match(cell)
        if not match:
            raise Unreadable(f"{path}:{number}: {cell} is neither a standard cell nor a known macro")
        entry = cells[(kind(instance, cell), FLAVOURS[match.group(1)])]
        entry[0] += leakage
        entry[1] += 1
    if not cells:
        raise Unreadable(f"{path}: no standard cells")
    return cells, macros


def total(cells):
    return sum(leakage for leakage, _ in cells.values())


def report(path, cells, macros):
    flavours = [name for name in FLAVOUR_ORDER if any(key[1] == name for key in cells)]
    print(f"{path}: leakage at TT of the standard cells, uW")
    print(f"{'kind':<12}" + "".join(f"{name:>11}" for name in flavours) + f"{'total':>11}{'cells':>8}")
    for name in KINDS + ["total"]:
        keys = [key for key in cells if name in (key[0], "total")]
        if not keys:
            continue
        row = f"{name:<12}"
        for flavour in flavours:
            row += f"{1e6 * sum(cells[key][0] for key in keys if key[1] == flavour):>11.4f}"
        row += f"{1e6 * sum(cells[key][0] for key in keys):>11.4f}{sum(cells[key][1] for key in keys):>8}"
        print(row)
    for cell, (leakage, count) in sorted(macros.items()):
        print(f"macro, not counted: {count} of {cell}, {1e6 * leakage:.3f} uW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--baseline", help="the same table of an earlier run")
    parser.add_argument("--max-pct", type=float,
                        help="largest change against the baseline in percent, for example -20")
    args = parser.parse_args()
    if args.max_pct is not None and not args.baseline:
        parser.error("--max-pct needs --baseline")

    try:
        cells, macros = read(args.table)
        report(args.table, cells, macros)
        if args.baseline:
            base_cells, _ = read(args.baseline)
    except Unreadable as error:
        print(f"leakage: {error}")
        sys.exit(1)
    if not args.baseline:
        return

    now = total(cells)
    before = total(base_cells)
    change = 100.0 * (now - before) / before
    line = f"against {args.baseline}: {1e6 * before:.4f} -> {1e6 * now:.4f} uW ({change:+.1f}%)"
    if args.max_pct is not None:
        verdict = "ok" if change <= args.max_pct else "short of the reduction"
        line += f", limit {args.max_pct:+.1f}%: {verdict}"
    print(line)
    if args.max_pct is not None and change > args.max_pct:
        sys.exit(1)


if __name__ == "__main__":
    main()
