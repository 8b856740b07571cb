#!/usr/bin/env python3
"""Holds the routed top level to its floorplan: no top signal over a tile, and every crossing a straight wire."""
import argparse
import collections
import sys

from check_top_floorplan import TILE, Layout
from lefdef import FormatError, Geometry, overlap, read_def, read_lefs, subtract

POWER_USES = ("POWER", "GROUND")


def microns(rect, units):
    return f"({rect[0] / units:.3f} {rect[1] / units:.3f}) ({rect[2] / units:.3f} {rect[3] / units:.3f})"


def tile_columns(design, geometry):
    """Tiles by column, west to east, each column south to north. A tile joins a column that it overlaps
    in x, so that a tile off its column still meets the tile below."""
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] == TILE:
            if component["status"] == "UNPLACED":
                raise FormatError(f"{name} is not placed")
            boxes[name] = geometry.instance_box(name)
    columns = []
    for name in sorted(boxes, key=lambda name: boxes[name][0]):
        if columns and boxes[name][0] < boxes[columns[-1][0]][2]:
            columns[-1].append(name)
        else:
            columns.append([name])
    return [sorted(column, key=lambda name: boxes[name][1]) for column in columns]


def signals_over_tiles(design, geometry, tiles):
    faults, notes = [], []
    units = design["units"]
    boxes = {tile: geometry.instance_box(tile) for tile in tiles}
    hull = (min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
            max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values()))
    shapes = at_pins = 0
    power_nets = []
    for net, connections in design["nets"].items():
        if design["net_use"][net] in POWER_USES:
            power_nets.append(net)
            continue
        own_pins = [(instance, pin) for instance, pin in connections if instance in boxes]
        for kind, layer, rect, via in geometry.net_shapes(net):
            shapes += 1
            if overlap(rect, hull) is None:
                continue
            for tile, box in boxes.items():
                inside = overlap(rect, box)
                if inside is None:
                    continue
                rest = [inside]
                for instance, pin in own_pins:
                    if instance == tile:
                        for pin_layer, pin_rect in geometry.pin_shapes(tile, pin):
                            if pin_layer == layer:
                                rest = subtract(rest, pin_rect)
                if rest:
                    what = f"{layer} of via {via}" if via else f"{layer} {kind}"
                    faults.append(f"net {net}: {what} {microns(rect, units)} lies over {tile}, "
                                  f"inside it {microns(rest[0], units)}")
                else:
                    at_pins += 1
    notes.append(f"{shapes} signal shapes read, with {at_pins} entries into a tile box, each on a pin of its own net")
    notes += power_over_tiles(design, geometry, boxes, hull, power_nets)
    return faults, notes


def power_over_tiles(design, geometry, boxes, hull, power_nets):
    """Power shapes inside tile boxes, by layer, and those on a layer that the tile blocks outside its
    own pins of that net."""
    units = design["units"]
    blocked = {layer for layer, _ in geometry.macros[TILE]["obstructions"]}
    by_layer, odd = collections.Counter(), []
    sources = [(net, geometry.special_shapes(net)) for net in design["special"]]
    sources += [(net, geometry.net_shapes(net)) for net in power_nets]
    for net, shapes in sources:
        for kind, layer, rect, via in shapes:
            if overlap(rect, hull) is None:
                continue
            for tile, box in boxes.items():
                inside = overlap(rect, box)
                if inside is None:
                    continue
                by_layer[layer] += 1
                if layer not in blocked:
                    continue
                rest = [inside]
                for pin, info in geometry.macros[TILE]["pins"].items():
                    if pin == net and info["use"] in POWER_USES:
                        for pin_layer, pin_rect in geometry.pin_shapes(tile, pin):
                            if pin_layer == layer:
                                rest = subtract(rest, pin_rect)
                if rest:
                    what = f"{layer} of via {via}" if via else f"{layer} {kind}"
                    odd.append(f"power net {net}: {what} {microns(rect, units)} lies over {tile} "
                               f"on a layer that the tile blocks")
    notes = ["power shapes inside tile boxes: " +
             (", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())) or "none")]
    notes += odd[:20]
    if len(odd) > 20:
        notes.append(f"{len(odd) - 20} more power shapes on layers that the tiles block")
    return notes


def partners(layout, instance, pin):
    """Pins at the other end of a tile pin's net, through buffers as the placed check follows them, and
    the buffers passed."""
    net = layout.net_of.get((instance, pin))
    buffers = []
    if layout.pin_direction(instance, pin) == "OUTPUT":
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, _ in layout.loads.get(current, []):
                if layout.is_buffer(load):
                    buffers.append(load)
                    pending += layout.outputs.get(load, [])
        return layout.reach(net), buffers
    source = layout.driver.get(net)
    while source and layout.is_buffer(source[0]):
        buffers.append(source[0])
        source = layout.driver.get(layout.net_of.get((source[0], "A")))
    return ([source] if source else []), buffers


def edge_pins(geometry, tile, side):
    box = geometry.instance_box(tile)
    found = {}
    for pin, info in geometry.macros[TILE]["pins"].items():
        if info["use"] in POWER_USES:
            continue
        shapes = geometry.pin_shapes(tile, pin)
        if side == "north" and any(rect[3] == box[3] for _, rect in shapes):
            found[pin] = shapes
        elif side == "south" and any(rect[1] == box[1] for _, rect in shapes):
            found[pin] = shapes
    return found


def check_crossing(design, geometry, layout, lower, pin, upper, south_pins):
    """Faults of one crossing between the north pin of a tile and the tile above it, as (kind, text)."""
    units = design["units"]
    net = layout.net_of.get((lower, pin))
    if net is None:
        return [("a pin on no net", f"{lower}/{pin} is on no net")]
    found, buffers = partners(layout, lower, pin)
    matches = [(instance, partner) for instance, partner in found if instance == upper]
    if len(found) != 1 or len(matches) != 1:
        return [("no partner above", f"{lower}/{pin} (net {net}) does not meet exactly one pin of {upper}")]
    partner = matches[0][1]
    if partner not in south_pins:
        return [("no partner above", f"{lower}/{pin} (net {net}) meets {upper}/{partner}, not on its south edge")]
    north_shapes, south_shapes = geometry.pin_shapes(lower, pin), south_pins[partner]
    if len(north_shapes) != 1 or len(south_shapes) != 1:
        return [("several pin shapes", f"{lower}/{pin} or {upper}/{partner} has more than one shape")]
    (layer, north), (south_layer, south) = north_shapes[0], south_shapes[0]
    name = f"{lower}/{pin} to {upper}/{partner} (net {net}, x {(north[0] + north[2]) / 2 / units:.3f})"

    faults = []
    if layer != south_layer:
        faults.append(("pins on two layers", f"{name}: the pins are on {layer} and {south_layer}"))
    if (north[0], north[2]) != (south[0], south[2]):
        offset = (south[0] + south[2] - north[0] - north[2]) / 2 / units
        faults.append(("an offset", f"{name}: {upper}/{partner} is {offset:+.3f} um off"))
    if buffers:
        masters = [f"{buffer} ({design['components'][buffer]['master']})" for buffer in buffers]
        return faults + [("buffers", f"{name}: joined through {', '.join(masters)}")]
    connections = design["nets"][net]
    if net != layout.net_of.get((upper, partner)) or len(connections) != 2:
        return faults + [("other pins", f"{name}: the net has {len(connections)} pins")]

    # Wiring must be one run on the pins' layer, inside their column, from one pin shape to the other
    shapes = list(geometry.net_shapes(net))
    if not shapes:
        return faults + [("no wiring", f"{name}: not routed")]
    column = (north[0], north[1], north[2], south[3])
    elsewhere, covered = collections.Counter(), []
    for kind, shape_layer, rect, via in shapes:
        if kind == "via":
            if geometry.layers[shape_layer]["type"] == "CUT":
                elsewhere[via] += 1
        elif shape_layer != layer:
            elsewhere[f"{shape_layer} {kind}"] += 1
        elif overlap(rect, column) != rect:
            faults.append(("a jog", f"{name}: {shape_layer} {kind} {microns(rect, units)} leaves the pins' column"))
        else:
            covered.append((rect[1], rect[3]))
    if elsewhere:
        faults.append(("a layer change", f"{name}: leaves {layer} through " +
                       ", ".join(f"{item} x{count}" for item, count in sorted(elsewhere.items()))))
    if faults:
        return faults

    reach = north[3]
    for bottom, top in sorted(covered):
        if bottom > reach:
            break
        reach = max(reach, top)
    if reach < south[1]:
        faults.append(("an open run", f"{name}: the {layer} run is open from y {reach / units:.3f} um"))
    return faults


def crossings(design, geometry, layout, columns):
    faults, notes = [], []
    found = joined = 0
    kinds = collections.defaultdict(collections.Counter)
    for column in columns:
        for lower, upper in zip(column, column[1:]):
            south_pins = edge_pins(geometry, upper, "south")
            for pin in sorted(edge_pins(geometry, lower, "north")):
                found += 1
                problems = check_crossing(design, geometry, layout, lower, pin, upper, south_pins)
                if not problems:
                    joined += 1
                faults += [text for _, text in problems]
                for kind in {kind for kind, _ in problems}:
                    kinds[kind][pin.split("[")[0]] += 1
    notes.append(f"{found} crossings found, {joined} joined pin to pin at zero offset by a straight wire")
    for kind, buses in sorted(kinds.items()):
        notes.append(f"crossings with {kind}: {sum(buses.values())} (" +
                     ", ".join(f"{bus} {count}" for bus, count in sorted(buses.items())) + ")")
    return found, joined, faults, notes


def check(design, technology):
    missing = sorted({component["master"] for component in design["components"].values()} - set(technology.macros))
    if missing:
        raise FormatError(f"no LEF view of {', '.join(missing[:5])}")
    geometry = Geometry(design, technology)
    columns = tile_columns(design, geometry)
    tiles = [tile for column in columns for tile in column]
    if not tiles:
        raise FormatError(f"no instance of {TILE}")
    notes = [f"{len(tiles)} tiles in {len(columns)} columns"]

    over_faults, over_notes = signals_over_tiles(design, geometry, tiles)
    layout = Layout(design, technology.macros)
    found, joined, crossing_faults, crossing_notes = crossings(design, geometry, layout, columns)
    notes += over_notes + crossing_notes
    summary = f"{len(over_faults)} signal shapes over tiles, {found - joined} of {found} crossings not joined"
    return over_faults, crossing_faults, notes, summary, found == joined and found > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", help="file for every fault; the log then shows the first of each check")
    parser.add_argument("--show", type=int, default=20)
    arguments = parser.parse_args()
    try:
        over_faults, crossing_faults, notes, summary, crossings_pass = check(read_def(arguments.def_path),
                                                                             read_lefs(arguments.lef))
    except (FormatError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL: cannot check the routed top: {type(error).__name__}: {error}")
        print("routed top check: FAIL (not run)")
        return 1
    faults = over_faults + crossing_faults
    if not crossings_pass and not crossing_faults:
        faults.append("no crossing was found")
    passed = not faults
    verdict = f"routed top check: {'PASS' if passed else 'FAIL'} ({summary})"
    lines = [f"note: {note}" for note in notes] + [f"FAIL: {fault}" for fault in faults] + [verdict]
    if not arguments.report:
        print("\n".join(lines))
        return 0 if passed else 1

    # Every fault goes to the report, and the log keeps the first few of each check
    with open(arguments.report, "w") as report:
        report.write("# Written by scripts/check_routed_top.py\n" + "\n".join(lines) + "\n")
    shown = over_faults[:arguments.show] + crossing_faults[:arguments.show] + faults[len(over_faults + crossing_faults):]
    for line in [f"note: {note}" for note in notes] + [f"FAIL: {fault}" for fault in shown]:
        print(line)
    if len(faults) > len(shown):
        print(f"{len(faults) - len(shown)} more faults in {arguments.report}")
    print(verdict)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
