#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a netlist, held to an SLVT limit."""

import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(SL|SRAM|R|L))\s+\S+\s*\(", re.M)


def count(path):
    with open(path) as netlist:
        text = netlist.read()
    return collections.Counter(FLAVOURS[suffix] for _, suffix in CELL.findall(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    failed = False
    for path in args.netlists:
        counts = count(path)
        total = sum(counts.values())
        if total == 0:
            print(f"{path}: no standard cells found")
            failed = True
            continue
        share = 100.0 * counts["SLVT"] / total
        flavours = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM"))
        verdict = "ok" if share <= args.limit else "over the limit"
        print(f"{path}: {total} cells ({flavours}), SLVT {share:.1f}% against {args.limit:.0f}%: {verdict}")
        failed |= share > args.limit
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
