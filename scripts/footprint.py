#!/usr/bin/env python3
"""Footprint of a release against an earlier one: the abstracts' SIZE and PIN sections and the pin table."""

import argparse
import csv
import pathlib
import re
import sys


class FootprintError(Exception):
    pass


def lef_footprint(path):
    """SIZE and, for each pin, its direction, use and port shapes."""
    text = pathlib.Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise FootprintError(f"{path}: no MACRO section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(.+?)\s*;", body, re.M)
    if not size:
        raise FootprintError(f"{path}: no SIZE line")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin_body = match.groups()
        kept = []
        for line in pin_body.splitlines():
            line = " ".join(line.split())
            if not line or line.startswith("ANTENNA"):
                continue
            kept.append(line)
        pins[name] = kept
    if not pins:
        raise FootprintError(f"{path}: no PIN section")
    return macro.group(1), " ".join(size.group(1).split()), pins


def pin_rows(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or "pin" not in rows[0]:
        raise FootprintError(f"{path}: no pin table")
    return {(row["level"], row["pin"]): row for row in rows}


def compare_lef(old, new):
    found = []
    old_name, old_size, old_pins = lef_footprint(old)
    new_name, new_size, new_pins = lef_footprint(new)
    if old_name != new_name:
        found.append(f"{new}: macro {new_name}, was {old_name}")
    if old_size != new_size:
        found.append(f"{old_name}: SIZE {new_size}, was {old_size}")
    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin not in new_pins:
            found.append(f"{old_name}: pin {pin} is gone")
        elif pin not in old_pins:
            found.append(f"{old_name}: pin {pin} is new")
        elif old_pins[pin] != new_pins[pin]:
            found.append(f"{old_name}: pin {pin} differs")
    return found, len(old_pins)


def compare_pins(old, new):
    found = []
    old_rows, new_rows = pin_rows(old), pin_rows(new)
    for key in sorted(set(old_rows) | set(new_rows)):
        if key not in new_rows or key not in old_rows:
            found.append(f"pin table: {key[0]} {key[1]} is only in {'the earlier' if key in old_rows else 'the new'} table")
        elif old_rows[key] != new_rows[key]:
            found.append(f"pin table: {key[0]} {key[1]} differs")
    return found, len(old_rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], metavar="EARLIER=NEW", required=True)
    parser.add_argument("--pins", metavar="EARLIER=NEW", required=True)
    args = parser.parse_args()
    found = []
    try:
        for pair in args.lef:
            old, _, new = pair.partition("=")
            differences, count = compare_lef(old, new)
            found += differences
            print(f"footprint: {pathlib.Path(new).name}, SIZE and {count} pins against {old}")
        old, _, new = args.pins.partition("=")
        differences, count = compare_pins(old, new)
        found += differences
        print(f"footprint: pin table, {count} pins against {old}")
    except (OSError, FootprintError) as error:
        print(f"footprint: {error}")
        print("footprint: FAIL")
        return 1
    for line in found[:50]:
        print(line)
    print(f"footprint: {'FAIL, ' + str(len(found)) + ' differences' if found else 'PASS'}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
