#!/usr/bin/env python3
"""Spare cells of a level from its final DEF and netlist: place, clock and scan chain of each."""

import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import handoff  # noqa: E402
import netlist  # noqa: E402
import scan_shift  # noqa: E402

# Cells of every cluster, by the kind in their name
KINDS = {"flop": "SDFHx1", "nand3": "NAND3x1", "nor3": "NOR3x1", "tie": "TIELOx1", "and4": "AND4x1",
         "ao22": "AO22x1", "ao31": "AO31x2", "oa21": "OA21x2", "and2": "AND2x2", "or2": "OR2x2",
         "inv0": "INVx1", "inv1": "INVx1", "buf": "BUFx2"}
FLAVOUR = "_ASAP7_75t_L"
SPARE = re.compile(r"spare_(c\d+)_(\w+)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class MapError(Exception):
    pass


def read_def(path):
    """Components of a DEF as {name: (master, status, x, y, orientation)}, in microns."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise MapError(f"{path}: no {'UNITS' if not units else 'COMPONENTS'} section")
    scale = int(units.group(1))
    components = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise MapError(f"{path}: component not read: {' '.join(words[:6])}")
        place = PLACEMENT.search(entry)
        if place:
            status, x, y, orientation = place.groups()
            components[words[1].replace("\\", "")] = (words[2], status, int(x) / scale, int(y) / scale, orientation)
        else:
            components[words[1].replace("\\", "")] = (words[2], "UNPLACED", None, None, "")
    if len(components) != int(section.group(1)):
        raise MapError(f"{path}: {section.group(1)} components declared, {len(components)} read")
    return components


def clusters_of(components):
    clusters = {}
    for name, component in components.items():
        match = SPARE.fullmatch(name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = (name, *component)
    if not clusters:
        raise MapError("no spare cells in the DEF")

    faults = []
    for cluster, cells in sorted(clusters.items()):
        missing = sorted(set(KINDS) - set(cells))
        unknown = sorted(set(cells) - set(KINDS))
        if missing:
            faults.append(f"cluster {cluster} lacks {', '.join(missing)}")
        if unknown:
            faults.append(f"cluster {cluster} holds unknown kinds {', '.join(unknown)}")
        for kind, (name, master, status, *_) in sorted(cells.items()):
            if kind in KINDS and master != KINDS[kind] + FLAVOUR:
                faults.append(f"{name} is {master}, not {KINDS[kind]}{FLAVOUR}")
            if status != "FIXED":
                faults.append(f"{name} is {status}, not FIXED")
    if faults:
        raise MapError("; ".join(faults))
    return clusters


def chains_and_clocks(paths, top, pairs):
    """Scan chain and position of every scan flop, and the design as flat cells."""
    try:
        flat = netlist.Flat(netlist.read(paths), top)
        ports = scan_shift.chain_ports(flat, pairs)
        positions = {}
        for source, sink in ports:
            flops, _ = scan_shift.trace(flat, source, sink, [output for _, output in ports])
            for position, index in enumerate(flops, 1):
                positions[index] = (source, position)
    except (netlist.NetlistError, scan_shift.ChainError) as error:
        raise MapError(f"netlist: {error}")
    return flat, positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the level's and its partitions'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True, metavar="INPUT:OUTPUT",
                        help="scan input and output ports, buses bit by bit")
    parser.add_argument("--clusters", type=int, help="number of clusters that the level must hold")
    parser.add_argument("--out", required=True, help="CSV file")
    args = parser.parse_args()

    try:
        clusters = clusters_of(read_def(args.def_file))
        if args.clusters is not None and len(clusters) != args.clusters:
            raise MapError(f"{len(clusters)} clusters, not {args.clusters}")
        flat, positions = chains_and_clocks(args.netlist, args.top, args.chains)
        cells = {handoff.instance_name(name): index for index, (_, name, _) in enumerate(flat.cells)}
        inputs = {flat.port_net(bit): bit for port in flat.top.ports if flat.top.directions.get(port) == "input"
                  for bit in flat.top.bits(port) if bit in flat.ids}

        rows = []
        for cluster, kinds in sorted(clusters.items()):
            for kind in KINDS:
                name, master, _, x, y, _ = kinds[kind]
                if name not in cells:
                    raise MapError(f"{name} is in the DEF but not in the netlist")
                clock = chain = position = ""
                if kind == "flop":
                    index = cells[name]
                    try:
                        clock = handoff.clock_port(flat, index, inputs)
                    except handoff.HandoffError as error:
                        raise MapError(str(error))
                    if index not in positions:
                        raise MapError(f"{name} stands in no scan chain")
                    chain, position = positions[index]
                rows.append([name, kind, master, f"{x:.3f}", f"{y:.3f}", clock, chain, position])
    except (MapError, OSError) as error:
        print(f"spare map: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w", newline="") as output:
        output.write(f"# Spare cells of {args.top}: lower left corner in um, clock port, and the scan chain by its "
                     f"input with the place from scan-in\n")
        table = csv.writer(output, lineterminator="\n")
        table.writerow(["instance", "kind", "master", "x_um", "y_um", "clock", "chain", "position"])
        table.writerows(rows)
    flops = [row for row in rows if row[1] == "flop"]
    clocks = sorted({row[5] for row in flops})
    counts = ", ".join(f"{sum(row[5] == clock for row in flops)} on {clock}" for clock in clocks)
    print(f"spare map: {len(clusters)} clusters, {len(rows)} cells, flops {counts}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
