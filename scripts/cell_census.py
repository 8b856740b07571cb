#!/usr/bin/env python3
"""Cells of a level at each stage of the layout, by kind and by the step that added them."""

import argparse
import collections
import json
import pathlib
import re
import sys

# Kinds, by master or by the name that each step gives its new cells
KINDS = [
    ("spare", lambda name, master: name.startswith("spare_")),
    ("macro", lambda name, master: master.startswith(("eq_tile", "fakeregfile"))),
    ("physical", lambda name, master: master.startswith(("TAPCELL", "FILLER", "DECAP"))),
    ("tie", lambda name, master: master.startswith("TIE")),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|clkinv|ram_clock_buff|adc_clock_buff|root_buf)", name)),
    ("hold buffer", lambda name, master: re.fullmatch(r"hold\d+", name)),
    ("port buffer", lambda name, master: re.match(r"(input|output)\d+$", name)),
    ("slew, load and length", lambda name, master: re.match(r"(load_slew|wire|max_length|max_cap|fanout)\d+", name)),
    ("timing buffer", lambda name, master: re.match(r"rebuffer\d+", name)),
    ("rebuilt logic", lambda name, master: re.match(r"(split|remap|clone|gain|pin_swap)\d*", name)),
    ("logic", lambda name, master: True),
]

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")


def kind_of(instance, master):
    leaf = instance.replace("\\", "").rsplit(".", 1)[-1]
    for kind, test in KINDS:
        if test(leaf, master):
            return kind
    raise AssertionError("no kind")


def components(def_file):
    found = {}
    inside = False
    expected = None
    with open(def_file) as text:
        for line in text:
            if not inside:
                heading = re.match(r"^COMPONENTS (\d+) ;", line)
                if heading:
                    inside = True
                    expected = int(heading.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                found[match.group(1)] = match.group(2)
    if expected is None:
        raise SystemExit(f"cell census: no COMPONENTS section in {def_file}")
    if len(found) != expected:
        raise SystemExit(f"cell census: {def_file} declares {expected} components, {len(found)} read")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="a stage of the layout in order, as its DEF")
    parser.add_argument("--json", help="figures as JSON")
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not path or not pathlib.Path(path).is_file():
            raise SystemExit(f"cell census: no DEF for stage {name}: {path}")
        stages.append((name, components(path)))

    kinds = [kind for kind, _ in KINDS]
    table = {"stages": [], "kinds": kinds}
    previous = {}
    for name, cells in stages:
        totals = collections.Counter(kind_of(instance, master) for instance, master in cells.items())
        added = collections.Counter(kind_of(instance, master) for instance, master in cells.items()
                                    if instance not in previous)
        removed = collections.Counter(kind_of(instance, master) for instance, master in previous.items()
                                      if instance not in cells)
        table["stages"].append({"stage": name, "total": dict(totals), "added": dict(added),
                                "removed": dict(removed)})
        previous = cells

    width = max(len(kind) for kind in kinds) + 2
    header = "".join(f"{name:>18}" for name, _ in stages)
    print(f"{'cells':<{width}}{header}")
    print(f"{'':<{width}}" + "".join(f"{'total':>8}{'added':>6}{'gone':>4}" for _ in stages))
    for kind in kinds:
        row = ""
        for stage in table["stages"]:
            row += f"{stage['total'].get(kind, 0):>8}{stage['added'].get(kind, 0):>+6}{-stage['removed'].get(kind, 0):>4}"
        print(f"{kind:<{width}}{row}")
    logical = [kind for kind in kinds if kind not in ("physical", "macro")]
    row = ""
    for stage in table["stages"]:
        row += f"{sum(stage['total'].get(kind, 0) for kind in logical):>18}"
    print(f"{'cells, no macros':<{width}}{row}")

    if args.json:
        pathlib.Path(args.json).write_text(json.dumps(table, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
