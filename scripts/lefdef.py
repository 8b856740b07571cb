"""Readers of LEF and DEF for the layout checks, with the shapes of routed wiring."""
import re

# LEF blocks that close with END and their own name, and carry nothing the checks use
SKIPPED_BLOCKS = {"VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING", "ARRAY"}
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class FormatError(Exception):
    pass


def orient_point(orient, x, y, width, height):
    """Place a point of a width x height master, given in its own frame, in a box at the origin."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise FormatError(f"unknown orientation {orient}")


def orient_rect(orient, rect, width=0, height=0):
    x0, y0 = orient_point(orient, rect[0], rect[1], width, height)
    x1, y1 = orient_point(orient, rect[2], rect[3], width, height)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def placed_size(orient, width, height):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


# LEF

def lef_tokens(text):
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


class LefReader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def next(self):
        if self.index >= len(self.tokens):
            raise FormatError(f"{self.path}: ends inside a statement")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def statement(self, first):
        words = [first]
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END" and self.index < len(self.tokens) and self.tokens[self.index] == name:
                self.index += 1
                return


class Technology:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}


def read_lefs(paths):
    """Layers, fixed vias and macros of LEF files, in microns."""
    technology = Technology()
    for path in paths:
        reader = LefReader(lef_tokens(open(path).read()), path)
        while reader.index < len(reader.tokens):
            token = reader.next()
            if token == "END":
                if reader.next() == "LIBRARY":
                    break
                raise FormatError(f"{path}: END out of place")
            if token == "LAYER":
                read_layer(reader, technology)
            elif token == "VIA":
                read_via(reader, technology)
            elif token == "MACRO":
                read_macro(reader, technology)
            elif token in SKIPPED_BLOCKS:
                reader.skip_block(reader.next() if token not in ("UNITS", "PROPERTYDEFINITIONS", "SPACING")
                                  else token)
            else:
                reader.statement(token)
    return technology


def read_layer(reader, technology):
    name = reader.next()
    layer = {"type": "", "width": 0.0}
    while True:
        token = reader.next()
        if token == "END" and reader.tokens[reader.index] == name:
            reader.index += 1
            break
        words = reader.statement(token)
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 2 and not layer["width"]:
            layer["width"] = float(words[1])
    technology.layers.setdefault(name, layer)


def read_via(reader, technology):
    name = reader.next()
    shapes, layer = [], None
    while True:
        token = reader.next()
        if token == "END" and reader.tokens[reader.index] == name:
            reader.index += 1
            break
        if token in ("DEFAULT", "Default", "GENERATED"):
            continue
        words = reader.statement(token)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(value) for value in words[1:] if value != "MASK"][-4:]
            shapes.append((layer, tuple(values)))
        elif words[0] in ("POLYGON", "VIARULE"):
            raise FormatError(f"{reader.path}: via {name} has {words[0]}, which is not read")
    technology.vias.setdefault(name, shapes)


def read_ports(reader, shapes):
    layer = None
    while True:
        token = reader.next()
        if token == "END":
            return
        words = reader.statement(token)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(value) for value in words[1:] if not value.isalpha()][-4:]
            shapes.append((layer, tuple(values)))
        elif words[0] == "POLYGON":
            values = [float(value) for value in words[1:] if not value.isalpha()]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif words[0] == "VIA":
            raise FormatError(f"{reader.path}: a port or obstruction holds a via, which is not read")


def read_macro(reader, technology):
    name = reader.next()
    master = {"name": name, "class": "", "size": (0.0, 0.0), "pins": {}, "obstructions": []}
    origin = (0.0, 0.0)
    while True:
        token = reader.next()
        if token == "END" and reader.tokens[reader.index] == name:
            reader.index += 1
            break
        if token == "PIN":
            pin_name = reader.next()
            pin = {"direction": "", "use": "SIGNAL", "rect": None, "shapes": []}
            while True:
                token = reader.next()
                if token == "END" and reader.tokens[reader.index] == pin_name:
                    reader.index += 1
                    break
                if token == "PORT":
                    read_ports(reader, pin["shapes"])
                    continue
                words = reader.statement(token)
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
            if pin["shapes"]:
                pin["rect"] = pin["shapes"][0][1]
            master["pins"][pin_name] = pin
        elif token == "OBS":
            read_ports(reader, master["obstructions"])
        else:
            words = reader.statement(token)
            if words[0] == "CLASS" and not master["class"]:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))

    # Shapes are kept from the lower left corner of the macro
    if origin != (0.0, 0.0):
        def shift(rect):
            return rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1]
        for pin in master["pins"].values():
            pin["shapes"] = [(layer, shift(rect)) for layer, rect in pin["shapes"]]
            pin["rect"] = pin["shapes"][0][1] if pin["shapes"] else None
        master["obstructions"] = [(layer, shift(rect)) for layer, rect in master["obstructions"]]
    technology.macros.setdefault(name, master)


# DEF

def def_tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*([A-Z]+) (\d+) ;", text, re.M):
        name = match.group(1)
        end = text.find(f"\nEND {name}", match.end())
        if name in found or end < 0:
            continue
        found[name] = text[match.end():end]
    return found


def entries(body):
    return [entry for entry in body.split(";") if entry.strip()]


def read_def(path):
    """Placement, connections and raw wiring of a DEF; coordinates of components and pins in microns,
    with their database units kept too."""
    text = open(path).read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", text)
    if not units_match or not die_match:
        raise FormatError(f"{path}: no UNITS or DIEAREA")
    units = int(units_match.group(1))
    design = {"units": units, "die": [int(value) / units for value in die_match.groups()], "rows": [],
              "components": {}, "pins": {}, "nets": {}, "net_use": {}, "net_rule": {}, "wiring": {},
              "special": {}, "vias": {}, "rules": {}}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M):
        design["rows"].append((int(row.group(1)) / units, int(row.group(2)) / units))
    parts = sections(text)

    for entry in entries(parts.get("COMPONENTS", "")):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status, "x": int(x) / units,
                                          "y": int(y) / units, "location": (int(x), int(y)), "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            design["components"][match.group(1)] = {"master": match.group(2), "status": "UNPLACED"}

    for entry in entries(parts.get("PINS", "")):
        name = re.search(r"-\s+(\S+)", entry).group(1)
        layer = re.search(r"\+ LAYER (\S+)\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pin = {"layer": None, "x": None, "y": None, "direction": direction.group(1) if direction else ""}
        if layer and place:
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            pin.update(layer=layer.group(1), x=(int(place.group(1)) + (x0 + x1) / 2) / units,
                       y=(int(place.group(2)) + (y0 + y1) / 2) / units)
        design["pins"][name] = pin

    for entry in entries(parts.get("NONDEFAULTRULES", "")):
        name = re.search(r"-\s+(\S+)", entry).group(1)
        design["rules"][name] = {layer: int(width) for layer, width in
                                 re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}

    for entry in entries(parts.get("VIAS", "")):
        name = re.search(r"-\s+(\S+)", entry).group(1)
        design["vias"][name] = def_via(entry, name)

    for entry in entries(parts.get("NETS", "")):
        options = re.search(r"\+\s+(?!SYNTHESIZED\b)", entry)
        head, wiring = (entry[:options.start()], entry[options.start():]) if options else (entry, "")
        name = head.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)", head)
        use = re.search(r"\+ USE (\S+)", entry)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        design["net_use"][name] = use.group(1) if use else "SIGNAL"
        design["net_rule"][name] = rule.group(1) if rule else None
        design["wiring"][name] = wiring

    for entry in entries(parts.get("SPECIALNETS", "")):
        head, plus, wiring = entry.partition("+")
        name = head.split()[1]
        use = re.search(r"\+ USE (\S+)", entry)
        design["special"].setdefault(name, []).append((use.group(1) if use else "", plus + wiring))
    return design


def def_via(entry, name):
    words = def_tokens(entry)
    shapes = []
    if "VIARULE" in words:
        def numbers(keyword, count, default=None):
            if keyword not in words:
                if default is None:
                    raise FormatError(f"via {name} has no {keyword}")
                return default
            start = words.index(keyword) + 1
            return [int(value) for value in words[start:start + count]]
        cut_x, cut_y = numbers("CUTSIZE", 2)
        bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        space_x, space_y = numbers("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2, [1, 1])
        origin_x, origin_y = numbers("ORIGIN", 2, [0, 0])
        offsets = numbers("OFFSET", 4, [0, 0, 0, 0])
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        x0, y0 = origin_x - width // 2, origin_y - height // 2
        x1, y1 = x0 + width, y0 + height
        shapes.append((cut, (x0, y0, x1, y1)))
        shapes.append((bottom, (x0 - bottom_x + offsets[0], y0 - bottom_y + offsets[1],
                                x1 + bottom_x + offsets[0], y1 + bottom_y + offsets[1])))
        shapes.append((top, (x0 - top_x + offsets[2], y0 - top_y + offsets[3],
                             x1 + top_x + offsets[2], y1 + top_y + offsets[3])))
        return shapes
    for match in re.finditer(r"\+ RECT (\S+)\s*(?:\+ MASK \d+\s*)?\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)",
                             entry):
        x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
        shapes.append((match.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    for match in re.finditer(r"\+ POLYGON (\S+)((?:\s*\(\s*-?\d+ -?\d+ \))+)", entry):
        values = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
        shapes.append((match.group(1), (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
    if not shapes:
        raise FormatError(f"via {name} has no shapes that can be read")
    return shapes


# Shapes of wiring, in database units

class Geometry:
    """Layer widths and via shapes of one DEF against its technology."""

    def __init__(self, design, technology):
        self.design = design
        self.units = design["units"]
        self.layers = technology.layers
        self.widths = {name: round(layer["width"] * self.units) for name, layer in technology.layers.items()}
        self.vias = {name: [(layer, tuple(round(value * self.units) for value in rect)) for layer, rect in shapes]
                     for name, shapes in technology.vias.items()}
        self.vias.update(design["vias"])
        self.macros = technology.macros

    def via_shapes(self, name, x, y, orient="N"):
        if name not in self.vias:
            raise FormatError(f"via {name} is defined neither in the DEF nor in the LEF")
        for layer, rect in self.vias[name]:
            if orient != "N":
                rect = orient_rect(orient, rect)
            yield layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)

    def via_other_layer(self, name, layer):
        metals = [shape_layer for shape_layer, _ in self.vias[name]
                  if self.layers.get(shape_layer, {}).get("type") == "ROUTING" and shape_layer != layer]
        if len(metals) != 1:
            raise FormatError(f"via {name} does not join {layer} to one other routing layer")
        return metals[0]

    def instance_box(self, instance):
        component = self.design["components"][instance]
        width, height = self.macros[component["master"]]["size"]
        width, height = placed_size(component["orient"], round(width * self.units), round(height * self.units))
        x, y = component["location"]
        return x, y, x + width, y + height

    def pin_shapes(self, instance, pin):
        """Shapes of a pin of a placed instance, as (layer, rect)."""
        component = self.design["components"][instance]
        master = self.macros[component["master"]]
        width, height = (round(value * self.units) for value in master["size"])
        x, y = component["location"]
        shapes = []
        for layer, rect in master["pins"][pin]["shapes"]:
            rect = orient_rect(component["orient"], tuple(round(value * self.units) for value in rect), width, height)
            shapes.append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
        return shapes

    def net_shapes(self, name):
        """Shapes of a regular net's wiring, as (kind, layer, rect, via name)."""
        rule = self.design["rules"].get(self.design["net_rule"].get(name)) or {}
        return self.regular_shapes(def_tokens(self.design["wiring"][name]), rule, name)

    def regular_shapes(self, words, rule, name):
        index, count = 0, len(words)
        while index < count:
            if words[index] != "+":
                raise FormatError(f"net {name}: cannot read '{' '.join(words[index:index + 6])}'")
            keyword = words[index + 1]
            index += 2
            if keyword in ("SUBNET", "VPIN"):
                raise FormatError(f"net {name}: {keyword} is not read")
            if keyword not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                while index < count and words[index] != "+":
                    index += 1
                continue
            while True:
                layer = words[index]
                index += 1
                width = rule.get(layer, self.widths.get(layer))
                if width is None:
                    raise FormatError(f"net {name}: layer {layer} is not in the LEF")
                while index < count and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    if words[index] == "TAPER":
                        width = self.widths[layer]
                        index += 1
                    elif words[index] == "TAPERRULE":
                        width = self.design["rules"].get(words[index + 1], {}).get(layer, self.widths[layer])
                        index += 2
                    else:
                        raise FormatError(f"net {name}: wire STYLE is not read")
                point = extension = None
                while index < count and words[index] not in ("NEW", "+"):
                    word = words[index]
                    if word == "(":
                        end = words.index(")", index)
                        values = words[index + 1:end]
                        index = end + 1
                        x = point[0] if values[0] == "*" else int(values[0])
                        y = point[1] if values[1] == "*" else int(values[1])
                        next_extension = int(values[2]) if len(values) > 2 else width // 2
                        if point is not None:
                            yield "wire", layer, segment(point, (x, y), width, extension, next_extension, name), None
                        point, extension = (x, y), next_extension
                    elif word == "MASK":
                        index += 2
                    elif word == "RECT":
                        dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                        index += 7
                        yield "patch", layer, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1), None
                    elif word == "VIRTUAL":
                        values = words[index + 2:index + 4]
                        point = (point[0] if values[0] == "*" else int(values[0]),
                                 point[1] if values[1] == "*" else int(values[1]))
                        extension = width // 2
                        index += 5
                    else:
                        orient = "N"
                        index += 1
                        if index < count and words[index] in ORIENTATIONS:
                            orient = words[index]
                            index += 1
                        if point is None:
                            raise FormatError(f"net {name}: via {word} has no point")
                        for via_layer, rect in self.via_shapes(word, point[0], point[1], orient):
                            yield "via", via_layer, rect, word
                        layer = self.via_other_layer(word, layer)
                        width = rule.get(layer, self.widths[layer])
                        extension = width // 2
                if index < count and words[index] == "NEW":
                    index += 1
                    continue
                break

    def special_shapes(self, name):
        """Shapes of a special net's wiring, as (kind, layer, rect, via name)."""
        for _, wiring in self.design["special"][name]:
            yield from self.special_part(def_tokens(wiring), name)

    def special_part(self, words, name):
        index, count = 0, len(words)
        while index < count:
            if words[index] != "+":
                raise FormatError(f"special net {name}: cannot read '{' '.join(words[index:index + 6])}'")
            keyword = words[index + 1]
            index += 2
            if keyword in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                values = []
                while index < count and words[index] != "+":
                    if words[index] not in ("(", ")"):
                        values.append(int(words[index]))
                    index += 1
                yield "patch", layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])), None
                continue
            if keyword not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                while index < count and words[index] != "+":
                    index += 1
                continue
            if keyword == "SHIELD":
                index += 1
            while True:
                layer, width = words[index], int(words[index + 1])
                index += 2
                while index + 1 < count and words[index] == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    if words[index + 1] == "STYLE":
                        raise FormatError(f"special net {name}: wire STYLE is not read")
                    index += 3
                point = extension = None
                while index < count and words[index] not in ("NEW", "+"):
                    word = words[index]
                    if word == "(":
                        end = words.index(")", index)
                        values = words[index + 1:end]
                        index = end + 1
                        x = point[0] if values[0] == "*" else int(values[0])
                        y = point[1] if values[1] == "*" else int(values[1])
                        next_extension = int(values[2]) if len(values) > 2 else 0
                        if point is not None:
                            yield "wire", layer, segment(point, (x, y), width, extension, next_extension, name), None
                        point, extension = (x, y), next_extension
                    elif word == "MASK":
                        index += 2
                    else:
                        orient = "N"
                        index += 1
                        if index < count and words[index] in ORIENTATIONS:
                            orient = words[index]
                            index += 1
                        steps = [(0, 0)]
                        if index < count and words[index] == "DO":
                            columns, rows = int(words[index + 1]), int(words[index + 3])
                            step_x, step_y = int(words[index + 5]), int(words[index + 6])
                            steps = [(column * step_x, row * step_y) for column in range(columns) for row in range(rows)]
                            index += 7
                        for step_x, step_y in steps:
                            for via_layer, rect in self.via_shapes(word, point[0] + step_x, point[1] + step_y, orient):
                                yield "via", via_layer, rect, word
                if index < count and words[index] == "NEW":
                    index += 1
                    continue
                break


def segment(start, end, width, start_extension, end_extension, name):
    (x0, y0), (x1, y1) = start, end
    half = width // 2
    if y0 == y1:
        if x0 > x1:
            (x0, start_extension), (x1, end_extension) = (x1, end_extension), (x0, start_extension)
        return x0 - start_extension, y0 - half, x1 + end_extension, y0 + width - half
    if x0 == x1:
        if y0 > y1:
            (y0, start_extension), (y1, end_extension) = (y1, end_extension), (y0, start_extension)
        return x0 - half, y0 - start_extension, x0 + width - half, y1 + end_extension
    raise FormatError(f"net {name}: wire from {start} to {end} is not straight")


# Rectangles

def overlap(first, second):
    """The common part of two rectangles, or None where they share no area."""
    x0, y0 = max(first[0], second[0]), max(first[1], second[1])
    x1, y1 = min(first[2], second[2]), min(first[3], second[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def subtract(rects, cutter):
    """Pieces of rectangles that lie outside a cutting rectangle."""
    pieces = []
    for rect in rects:
        common = overlap(rect, cutter)
        if common is None:
            pieces.append(rect)
            continue
        x0, y0, x1, y1 = rect
        if y0 < common[1]:
            pieces.append((x0, y0, x1, common[1]))
        if common[3] < y1:
            pieces.append((x0, common[3], x1, y1))
        if x0 < common[0]:
            pieces.append((x0, common[1], common[0], common[3]))
        if common[2] < x1:
            pieces.append((common[2], common[1], x1, common[3]))
    return pieces
