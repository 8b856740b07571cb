#!/usr/bin/env python3
"""Global-route congestion map of a routed level, drawn from the router's guides and congestion report."""

import argparse
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

# The router's congestion report lists only the gcell edges that are over capacity, but with their
# exact capacity. Its guides give the usage of every edge. The capacity of the other edges is
# estimated here from the tracks, the macros' obstructions and the supply wires, and the share drawn
# for them is held at 100% at most, since the report would list them otherwise.

REPORT_ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion.*?"
    r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
    r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)",
    re.S,
)
BLOCKED = (45, 45, 45)
SCALE_TOP = 1.4
# Share of capacity against color: blue through green to yellow at 100%, then red to magenta
SCALE = [
    (0.0, (20, 30, 90)),
    (0.35, (30, 100, 210)),
    (0.7, (40, 180, 90)),
    (1.0, (245, 225, 40)),
    (1.001, (255, 140, 0)),
    (1.2, (230, 20, 20)),
    (SCALE_TOP, (255, 0, 255)),
]


def read_tech(path):
    directions = {}
    pitches = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:1] == ["DIRECTION"]:
                directions[layer] = words[1]
            elif layer and words[:1] == ["PITCH"]:
                pitches[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
    return directions, pitches


def read_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            obstructions = set()
            obs = re.search(r"\bOBS\b(.*?)\bEND\b", body, re.S)
            if obs:
                obstructions = set(re.findall(r"LAYER (\S+) ;", obs.group(1)))
            macros[name] = (float(size.group(1)), float(size.group(2)), obstructions)
    return macros


def read_def(path, macros):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    grid = {axis: (int(start), int(count), int(step))
            for axis, start, count, step in re.findall(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", text)}
    if set(grid) != {"X", "Y"}:
        raise SystemExit(f"{path}: no gcell grid")

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        start, count, step = int(start), int(count), int(step)
        tracks.setdefault((layer, axis), set()).update(range(start, start + count * step, step))
    tracks = {key: np.array(sorted(values)) for key, values in tracks.items()}

    placed = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        if master in macros:
            width, height, _ = macros[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
            placed.append((name.replace("\\", ""), master, box))

    wires = []
    if "\nSPECIALNETS" in text:
        special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(\w+) (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
            if int(width) > 0:
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                wires.append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    return units, die, grid, tracks, placed, wires


def layer_range(text, order):
    first, last = text.split("-")
    return order[order.index(first):order.index(last) + 1]


def cell_index(values, start, step, count):
    return np.clip((np.asarray(values) - start) // step, 0, count - 1)


def coverage(low, high, start, step, count):
    edges = start + step * np.arange(count + 1)
    edges[-1] = max(edges[-1], high)
    return np.clip(np.minimum(edges[1:], high) - np.maximum(edges[:-1], low), 0, None) / np.diff(edges)


def rectangle_count(shape, row0, row1, column0, column1):
    """How many of the given rectangles of gcells, bounds included, cover each gcell."""
    difference = np.zeros((shape[0] + 1, shape[1] + 1), np.int32)
    np.add.at(difference, (row0, column0), 1)
    np.add.at(difference, (row0, column1 + 1), -1)
    np.add.at(difference, (row1 + 1, column0), -1)
    np.add.at(difference, (row1 + 1, column1 + 1), 1)
    return difference.cumsum(0).cumsum(1)[:shape[0], :shape[1]]


def read_usage(path, layers, directions, grid):
    x_start, columns, x_step = grid["X"]
    y_start, rows, y_step = grid["Y"]
    with open(path) as guides:
        rectangles = [words for words in (line.split() for line in guides) if len(words) == 5 and words[4] in layers]
    if not rectangles:
        raise SystemExit(f"{path}: no guides on {' '.join(layers)}")
    boxes = np.array([words[:4] for words in rectangles], dtype=np.int64)
    horizontal = np.array([directions[words[4]] == "HORIZONTAL" for words in rectangles])
    column0 = cell_index(boxes[:, 0], x_start, x_step, columns)
    column1 = cell_index(boxes[:, 2] - 1, x_start, x_step, columns)
    row0 = cell_index(boxes[:, 1], y_start, y_step, rows)
    row1 = cell_index(boxes[:, 3] - 1, y_start, y_step, rows)

    # A guide that spans gcells uses the edges between them, each counted on its lower gcell
    along = horizontal & (column1 > column0)
    across = ~horizontal & (row1 > row0)
    shape = (rows, columns)
    return {
        "HORIZONTAL": rectangle_count(shape, row0[along], row1[along], column0[along], column1[along] - 1),
        "VERTICAL": rectangle_count(shape, row0[across], row1[across] - 1, column0[across], column1[across]),
    }


def estimate_capacity(layers, directions, pitches, grid, tracks, placed, macros, wires, closed, adjustment, units):
    x_start, columns, x_step = grid["X"]
    y_start, rows, y_step = grid["Y"]
    capacity = {"HORIZONTAL": np.zeros((rows, columns)), "VERTICAL": np.zeros((rows, columns))}
    for layer in layers:
        horizontal = directions[layer] == "HORIZONTAL"
        positions = tracks.get((layer, "Y" if horizontal else "X"))
        if positions is None:
            raise SystemExit(f"no tracks for {layer}")
        if horizontal:
            free = np.bincount(cell_index(positions, y_start, y_step, rows), minlength=rows)[:, None] * np.ones((1, columns))
        else:
            free = np.bincount(cell_index(positions, x_start, x_step, columns), minlength=columns)[None, :] * np.ones((rows, 1))

        # Tracks taken by supply wires along the layer
        reach = pitches[layer] * units / 2
        for wire_layer, width, x0, y0, x1, y1 in wires:
            if wire_layer != layer:
                continue
            if horizontal and y0 == y1:
                taken = np.count_nonzero(np.abs(positions - y0) < width / 2 + reach)
                free[cell_index(y0, y_start, y_step, rows), :] -= taken * coverage(min(x0, x1), max(x0, x1), x_start, x_step, columns)
            elif not horizontal and x0 == x1:
                taken = np.count_nonzero(np.abs(positions - x0) < width / 2 + reach)
                free[:, cell_index(x0, x_start, x_step, columns)] -= taken * coverage(min(y0, y1), max(y0, y1), y_start, y_step, rows)

        for _, master, (x0, y0, x1, y1) in placed:
            if layer in macros[master][2] or (master, layer) in closed:
                free *= 1 - np.outer(coverage(y0, y1, y_start, y_step, rows), coverage(x0, x1, x_start, x_step, columns))
        capacity[directions[layer]] += np.floor(np.clip(free, 0, None) * (1 - adjustment[layer]))
    return capacity


def read_report(path, grid, units):
    x_start, columns, x_step = grid["X"]
    y_start, rows, y_step = grid["Y"]
    with open(path) as report:
        text = report.read()
    entries = REPORT_ENTRY.findall(text)
    if len(entries) != text.count("violation type:"):
        raise SystemExit(f"{path}: {text.count('violation type:')} entries, {len(entries)} understood")
    over = []
    for direction, capacity, usage, _, x0, y0, _, _ in entries:
        column = cell_index(round(float(x0) * units), x_start, x_step, columns)
        row = cell_index(round(float(y0) * units), y_start, y_step, rows)
        over.append((direction.upper(), int(row), int(column), int(capacity), int(usage)))
    return over


def congestion_share(usage, capacity, over):
    share = {}
    for direction in usage:
        estimate = capacity[direction]
        with np.errstate(divide="ignore", invalid="ignore"):
            value = np.where(estimate > 0, usage[direction] / estimate, np.where(usage[direction] > 0, 1.0, np.nan))
        share[direction] = np.minimum(value, 1.0)
    for direction, row, column, edge_capacity, edge_usage in over:
        share[direction][row, column] = edge_usage / edge_capacity if edge_capacity else SCALE_TOP
    return np.fmax(share["HORIZONTAL"], share["VERTICAL"])


def colors(values):
    values = np.clip(values, 0, SCALE_TOP)
    points = [point for point, _ in SCALE]
    channels = [np.interp(values, points, [color[index] for _, color in SCALE]) for index in range(3)]
    blocked = np.isnan(values)
    for index in range(3):
        channels[index][blocked] = BLOCKED[index]
    return [channel.astype(int) for channel in channels]


def add_text(cell, text, x, y, height, anchor="left"):
    """Text as polygons on layer 3, over a dark halo on layer 2 that keeps it readable on the map."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height / 0.7)
    width = region.bbox().width() * 0.001
    shift = {"left": 0, "center": width / 2}[anchor]
    region.move(round((x - shift) * 1000), round(y * 1000))
    layout = cell.layout()
    cell.shapes(layout.layer(3, 0)).insert(region)
    cell.shapes(layout.layer(2, 0)).insert(region.sized(round(height * 60)))


def label_of(name):
    for pattern, text in ((r"u_tile_(\d+)", "TILE {}"), (r"g_feed_bank\[(\d+)\]", "F{}"), (r"g_dec_bank\[(\d+)\]", "D{}")):
        match = re.match(pattern, name)
        if match:
            return text.format(match.group(1))
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--guides", required=True, help="the router's global-route guides")
    parser.add_argument("--report", required=True, help="the router's congestion report of its last global route")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the macros to outline")
    parser.add_argument("--layers", required=True, help="signal routing layers, for example M2-M7")
    parser.add_argument("--adjustment", action="append", required=True, metavar="LAYER:SHARE",
                        help="the flow's capacity reduction on a layer, once for each signal layer")
    parser.add_argument("--closed", action="append", default=[], metavar="MASTER:LAYER",
                        help="a layer that the flow closes over every instance of a macro")
    parser.add_argument("--title", required=True)
    parser.add_argument("--height", type=int, default=2000, help="picture height in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, pitches = read_tech(args.tech_lef)
    order = [layer for layer in directions if layer in pitches]
    layers = layer_range(args.layers, order)
    macros = read_macros(args.macro_lef)
    closed = {tuple(item.split(":")) for item in args.closed}
    adjustment = {layer: float(share) for layer, share in (item.split(":") for item in args.adjustment)}
    missing = [layer for layer in layers if layer not in adjustment]
    if missing:
        raise SystemExit(f"no adjustment given for {' '.join(missing)}")
    units, die, grid, tracks, placed, wires = read_def(args.def_path, macros)
    if not placed:
        raise SystemExit(f"{args.def_path}: none of the macros {' '.join(macros)} is placed")

    usage = read_usage(args.guides, layers, directions, grid)
    capacity = estimate_capacity(layers, directions, pitches, grid, tracks, placed, macros, wires,
                                 closed, adjustment, units)
    over = read_report(args.report, grid, units)
    share = congestion_share(usage, capacity, over)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    outlines = top.shapes(layout.layer(1, 0))
    scale = 1.0 / units
    die_width, die_height = die[2] * scale, die[3] * scale

    # Outlines and names of the macros over the map
    outlines.insert(db.DBox(die[0] * scale, die[1] * scale, die_width, die_height))
    for name, master, (x0, y0, x1, y1) in placed:
        outlines.insert(db.DBox(x0 * scale, y0 * scale, x1 * scale, y1 * scale))
        width = (x1 - x0) * scale
        label = label_of(name)
        height = 8.0 if label.startswith("TILE") else min(2.5, 0.8 * width / (0.86 * len(label)))
        add_text(top, label, (x0 + x1) / 2 * scale, (y0 + y1) / 2 * scale - height / 2, height, "center")

    # Title and legend
    add_text(top, args.title, 0, die_height + 14, 4.5)
    edges_over = len(over)
    add_text(top, f"SHARE OF CAPACITY USED PER GCELL ({grid['X'][2] * scale:.2f} UM), THE LARGER OF ITS "
             f"HORIZONTAL AND VERTICAL EDGES, {edges_over} EDGES OVER CAPACITY", 0, die_height + 8, 2.6)
    add_text(top, "USAGE FROM THE GUIDES, CAPACITY FROM THE REPORT WHERE OVER, ELSEWHERE ESTIMATED "
             "FROM TRACKS AND BLOCKAGES", 0, die_height + 3, 2.6)
    bar_x = die_width + 8
    bar_bottom, bar_top = die_height * 0.3, die_height * 0.8
    steps = 280
    bar_values = np.linspace(0, SCALE_TOP, steps)
    red, green, blue = colors(bar_values)
    bar_pixel = (bar_top - bar_bottom) / steps
    bar = lay.Image(1, steps, db.DCplxTrans(), red.tolist(), green.tolist(), blue.tolist())
    bar.matrix = db.Matrix3d(8.0, 0, bar_x + 4, 0, bar_pixel, (bar_bottom + bar_top) / 2, 0, 0, 1)
    for tick in (0, 0.25, 0.5, 0.75, 1.0, 1.2, SCALE_TOP):
        y = bar_bottom + tick / SCALE_TOP * (bar_top - bar_bottom)
        outlines.insert(db.DBox(bar_x + 8, y - 0.15, bar_x + 10, y + 0.15))
        add_text(top, f"{tick * 100:.0f}%", bar_x + 11, y - 1.25, 2.5)
    add_text(top, "SHARE USED", bar_x, bar_top + 3, 2.8)
    red, green, blue = colors(np.array([np.nan]))
    swatch = lay.Image(1, 1, db.DCplxTrans(), red.tolist(), green.tolist(), blue.tolist())
    swatch.matrix = db.Matrix3d(8.0, 0, bar_x + 4, 0, 8.0, bar_bottom - 12, 0, 0, 1)
    add_text(top, "NO", bar_x + 11, bar_bottom - 10, 2.5)
    add_text(top, "CAPACITY", bar_x + 11, bar_bottom - 14, 2.5)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("show-properties", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for properties in view.each_layer():
        if properties.source_layer == 1:
            properties.dither_pattern = 1
            properties.frame_color = 0xffffff
            properties.width = 2
        else:
            color = 0xffffff if properties.source_layer == 3 else 0x000000
            properties.dither_pattern = 0
            properties.fill_color = color
            properties.frame_color = color

    x_start, columns, x_step = grid["X"]
    y_start, rows, y_step = grid["Y"]
    red, green, blue = colors(share)
    heat_map = lay.Image(columns, rows, db.DCplxTrans(), red.ravel().tolist(), green.ravel().tolist(), blue.ravel().tolist())
    # An image is placed by its center
    heat_map.matrix = db.Matrix3d(x_step * scale, 0, (x_start + columns * x_step / 2) * scale,
                                  0, y_step * scale, (y_start + rows * y_step / 2) * scale, 0, 0, 1)
    for image in (heat_map, bar, swatch):
        image.min_value = 0
        image.max_value = 255
        view.insert_image(image)

    area = db.DBox(-5, -5, die_width + 40, die_height + 22)
    width = round(args.height * area.width() / area.height())
    view.save_image_with_options(args.out, width, args.height, 0, 1, 0, area, False)
    print(f"{args.out}: {edges_over} edges over capacity, largest share {np.nanmax(share) * 100:.0f}%")


if __name__ == "__main__":
    sys.exit(main())
