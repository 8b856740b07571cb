#!/usr/bin/env python3
"""Cells by kind of modules synthesized alone before and after a change, and their difference."""

import argparse
import collections
import pathlib
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+?)_ASAP7_75t_[A-Z]+\s+\\?\S+\s*\(", re.M)


def kinds(path):
    text = pathlib.Path(path).read_text()
    found = collections.Counter(CELL.findall(text))
    if not found:
        sys.exit(f"synth difference: no kit cell in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", action="append", required=True, metavar="MODULE:BEFORE:AFTER",
                        help="a module and its netlists before and after the change")
    args = parser.parse_args()
    total = collections.Counter()
    print("module               before  after  change  by kind (Vt flavours merged)")
    for pair in args.pair:
        module, before, after = pair.split(":")
        old, new = kinds(before), kinds(after)
        change = {kind: new[kind] - old[kind] for kind in sorted(set(old) | set(new)) if new[kind] != old[kind]}
        total.update(change)
        text = " ".join(f"{kind} {count:+d}" for kind, count in change.items()) or "none"
        print(f"{module:20s} {sum(old.values()):6d} {sum(new.values()):6d} {sum(change.values()):+7d}  {text}")
    flops = sum(count for kind, count in total.items() if kind.startswith(("DFF", "SDF")))
    print(f"total change {sum(total.values()):+d} cells, {flops:+d} of them flops")


if __name__ == "__main__":
    main()
