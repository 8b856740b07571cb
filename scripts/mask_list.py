#!/usr/bin/env python3
"""Layers in which two GDS streams of one top cell differ, for the mask list of an ECO."""

import argparse
import csv
import os
import pathlib
import re
import sys
import time
from collections import Counter

try:
    import klayout.db as db
except ImportError:
    print(f"mask list: klayout.db cannot be imported by {sys.executable}", file=sys.stderr)
    sys.exit(2)

LAYER_MAP = pathlib.Path("platforms/asap7/KLayout/asap7.lyt")
LAYER_MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")
LAYER_RANGE = re.compile(r"^([A-Za-z]+)(\d+)\.\.(?:\1)?(\d+)$")
LAYER_NUMBER = re.compile(r"^(\d+)/(\d+)$")


class Failure(Exception):
    pass


def default_layer_map():
    for flow in (os.environ.get("FLOW_HOME"), "/opt/orfs/flow"):
        if flow and (pathlib.Path(flow) / LAYER_MAP).is_file():
            return pathlib.Path(flow) / LAYER_MAP
    return None


def kit_layer_names(path):
    names = {}
    for mapping in re.findall(r"layer_map\(([^)]*)\)", path.read_text()):
        for name, layer, datatype in LAYER_MAP_ENTRY.findall(mapping):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def allowed_layers(text, names):
    by_name = {name.upper(): key for key, name in names.items()}
    tokens = []
    for token in re.split(r"[\s,]+", text.strip()):
        match = LAYER_RANGE.match(token)
        if match:
            prefix, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            tokens += [f"{prefix}{number}" for number in range(min(first, last), max(first, last) + 1)]
        elif token:
            tokens.append(token)

    allowed = set()
    for token in tokens:
        number = LAYER_NUMBER.match(token)
        if number:
            allowed.add((int(number.group(1)), int(number.group(2))))
        elif token.upper() in by_name:
            allowed.add(by_name[token.upper()])
        else:
            raise Failure(f"allowed layer {token} is neither layer/datatype nor a name in the layer map")
    return allowed


def read_stream(path):
    if not pathlib.Path(path).is_file():
        raise Failure(f"no stream {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise Failure(f"no cell {name} in {path}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, name one with --top")
    return tops[0]


class Stream:
    def __init__(self, layout):
        self.layout = layout
        self.layer_index = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layer_index[(info.layer, info.datatype)] = index
        self.cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        self.flat_counts = {}

    def instances(self, cell):
        # The array's text starts with the cell index, which differs between the streams, so it
        # is replaced by the cell name.
        keys = Counter()
        for instance in cell.each_inst():
            array = str(instance.cell_inst).split(" ", 1)[1]
            keys[(self.cell_names[instance.cell_index], array)] += 1
        return keys

    def shape_counts(self, name):
        if name in self.flat_counts:
            return self.flat_counts[name]
        cell = self.layout.cell(name)
        counts = Counter()
        for key, index in self.layer_index.items():
            if not cell.shapes(index).is_empty():
                counts[key] = cell.shapes(index).size()
        children = Counter()
        for instance in cell.each_inst():
            children[self.cell_names[instance.cell_index]] += instance.cell_inst.size()
        for child, placements in children.items():
            for key, shapes in self.shape_counts(child).items():
                counts[key] += shapes * placements
        self.flat_counts[name] = counts
        return counts


class Comparison:
    def __init__(self, old, new):
        self.old = Stream(old)
        self.new = Stream(new)
        self.layers = sorted(set(self.old.layer_index) | set(self.new.layer_index))
        self.results = {}

    def layer_shapes(self, stream, cell, key):
        index = stream.layer_index.get(key)
        if index is None:
            return None
        shapes = cell.shapes(index)
        return None if shapes.is_empty() else shapes

    def shape_difference(self, old_cell, new_cell, key):
        old_shapes = self.layer_shapes(self.old, old_cell, key)
        new_shapes = self.layer_shapes(self.new, new_cell, key)
        if old_shapes is None and new_shapes is None:
            return 0

        old_region = db.Region(old_shapes) if old_shapes is not None else db.Region()
        new_region = db.Region(new_shapes) if new_shapes is not None else db.Region()
        old_texts = self.texts(old_shapes)
        new_texts = self.texts(new_shapes)
        text_difference = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())

        # Polygons that match one for one need no boolean, which takes seconds on the routing
        # layers. Merged semantics are off here, so only exact copies match.
        old_region.merged_semantics = False
        new_region.merged_semantics = False
        if old_region.not_in(new_region).is_empty() and new_region.not_in(old_region).is_empty():
            return text_difference
        old_region.merged_semantics = True
        new_region.merged_semantics = True
        return (old_region ^ new_region).count() + text_difference

    def texts(self, shapes):
        found = Counter()
        if shapes is not None:
            for shape in shapes.each(db.Shapes.STexts):
                found[(shape.text_string, str(shape.text_trans))] += 1
        return found

    def cell_difference(self, name):
        if name in self.results:
            return self.results[name]
        old_cell = self.old.layout.cell(name)
        new_cell = self.new.layout.cell(name)
        difference = Counter()

        # own shapes
        for key in self.layers:
            shapes = self.shape_difference(old_cell, new_cell, key)
            if shapes:
                difference[key] += shapes

        # instances in one stream only
        old_instances = self.old.instances(old_cell)
        new_instances = self.new.instances(new_cell)
        for stream, extra in ((self.old, old_instances - new_instances), (self.new, new_instances - old_instances)):
            for (child, array), number in extra.items():
                for key, shapes in stream.shape_counts(child).items():
                    difference[key] += shapes * number

        # instances in both, of cells that may differ
        placements = Counter()
        for (child, array), number in (old_instances & new_instances).items():
            placements[child] += number
        for child, number in placements.items():
            for key, shapes in self.cell_difference(child).items():
                difference[key] += shapes * number

        self.results[name] = difference
        return difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="stream of the released design")
    parser.add_argument("new", help="stream after the ECO")
    parser.add_argument("--out", help="CSV with one row per layer of either stream")
    parser.add_argument("--allowed", help="layers the ECO may change, by name or layer/datatype (M1..M4,V1..V3,20/0)")
    parser.add_argument("--top", help="top cell, when a stream has more than one")
    parser.add_argument("--layer-map", type=pathlib.Path, help="KLayout technology with the kit's layer map")
    arguments = parser.parse_args()
    start = time.monotonic()

    try:
        layer_map = arguments.layer_map or default_layer_map()
        if layer_map is None or not layer_map.is_file():
            raise Failure(f"no layer map {layer_map or LAYER_MAP}, set FLOW_HOME or --layer-map")
        names = kit_layer_names(layer_map)
        allowed = allowed_layers(arguments.allowed, names) if arguments.allowed else None

        old = read_stream(arguments.old)
        new = read_stream(arguments.new)
        if old.dbu != new.dbu:
            raise Failure(f"database units differ: {old.dbu} against {new.dbu}")
        old_top = top_cell(old, arguments.old, arguments.top)
        new_top = top_cell(new, arguments.new, arguments.top)
        if old_top.name != new_top.name:
            raise Failure(f"top cells differ: {old_top.name} against {new_top.name}")
    except Failure as failure:
        print(f"mask list: {failure}")
        return 2

    comparison = Comparison(old, new)
    difference = comparison.cell_difference(old_top.name)

    # table of layers
    rows = []
    for layer, datatype in comparison.layers:
        shapes = difference.get((layer, datatype), 0)
        rows.append((layer, datatype, names.get((layer, datatype), ""), "yes" if shapes else "no", shapes))
    if arguments.out:
        with open(arguments.out, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(("layer", "datatype", "name", "changed", "shapes"))
            writer.writerows(rows)

    changed = [row for row in rows if row[3] == "yes"]
    print(f"mask list: {old_top.name}, {len(changed)} of {len(rows)} layers differ")
    for layer, datatype, name, _, shapes in changed:
        print(f"  {f'{layer}/{datatype}':<8} {name or '-':<10} {shapes} shapes")
    print(f"compared in {time.monotonic() - start:.0f} s")

    if allowed is None:
        return 0
    outside = [row for row in changed if (row[0], row[1]) not in allowed]
    for layer, datatype, name, _, _ in outside:
        print(f"not an allowed layer: {layer}/{datatype} {name}".rstrip())
    print(f"allowed layers: {'FAIL' if outside else 'PASS'}, {len(outside)} changed layers outside the list")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
