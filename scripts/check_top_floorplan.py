#!/usr/bin/env python3
"""Holds the placed top level to its floorplan: tile grid, channels, crossings, ties, pins and scan."""
import argparse
import fnmatch
import re
import sys

TILE = "eq_tile"
BUFFER_PREFIXES = ("BUF", "HB", "INV")
TOLERANCE = 0.0005

# Pin order, west to east on the south edge and south to north on the west edge
SOUTH_ORDER = ["adc_valid", "adc_data", "fec_valid", "fec_data"]
WEST_ORDER = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata", "cfg_clk", "clk",
              "cfg_rst_n", "rst_n", "scan_en", "scan_in", "scan_out"]


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and not master["class"]:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "rect": None}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "RECT" and pin["rect"] is None:
                pin["rect"] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] != master["name"] \
                    and words[1] in master["pins"]:
                pin = None
            elif words[0] == "END" and words[1:2] == [master["name"]]:
                masters.setdefault(master["name"], master)
                master = pin = None
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {}}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M):
        design["rows"].append((int(row.group(1)) / units, int(row.group(2)) / units))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [entry for entry in match.group(1).split(";") if entry.strip()] if match else []

    for entry in section("COMPONENTS"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status, "x": int(x) / units,
                                          "y": int(y) / units, "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            design["components"][match.group(1)] = {"master": match.group(2), "status": "UNPLACED"}
    for entry in section("PINS"):
        name = re.search(r"-\s+(\S+)", entry).group(1)
        layer = re.search(r"\+ LAYER (\S+)\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pin = {"layer": None, "x": None, "y": None, "direction": direction.group(1) if direction else ""}
        if layer and place:
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            pin = {"direction": pin["direction"], "layer": layer.group(1), "x": (int(place.group(1)) + (x0 + x1) / 2) / units,
                   "y": (int(place.group(2)) + (y0 + y1) / 2) / units}
        design["pins"][name] = pin
    for entry in section("NETS"):
        name = re.search(r"-\s+(\S+)", entry).group(1)
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    return design


def bits(names, port):
    found = [name for name in names if name == port or re.fullmatch(re.escape(port) + r"\[\d+\]", name)]
    return sorted(found, key=lambda name: int(re.search(r"(\d+)\]$", name).group(1)) if "[" in name else -1)


class Layout:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.loads, self.driver, self.outputs = {}, {}, {}
        self.net_of = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    direction = "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
                else:
                    direction = self.pin_direction(instance, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    self.outputs.setdefault(instance, []).append(net)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.masters.get(self.design["components"].get(instance, {}).get("master"), {})

    def pin_direction(self, instance, pin):
        return self.master(instance).get("pins", {}).get(pin, {}).get("direction", "")

    def is_buffer(self, instance):
        return instance != "PIN" and self.master(instance).get("name", "").startswith(BUFFER_PREFIXES)

    def reach(self, net):
        """Pins that a net reaches through buffers and inverters, as (instance, pin)."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if self.is_buffer(instance):
                    pending += self.outputs.get(instance, [])
                else:
                    found.append((instance, pin))
        return found

    def pin_position(self, instance, pin):
        component = self.design["components"][instance]
        master = self.master(instance)
        x0, y0, x1, y1 = master["pins"][pin]["rect"]
        width, height = master["size"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if component["orient"] in ("FN", "S"):
            x = width - x
        if component["orient"] in ("FS", "S"):
            y = height - y
        return component["x"] + x, component["y"] + y


def check(design, masters, settings, max_channel):
    faults, notes = [], []
    layout = Layout(design, masters)
    components = design["components"]
    missing = sorted({component["master"] for component in components.values()} - set(masters))
    if missing:
        return [f"no LEF view of {', '.join(missing[:5])}"], notes

    # Tile grid: tile k in column k div rows and row k mod rows, the east column mirrored
    tiles = {name: component for name, component in components.items() if component["master"] == TILE}
    count = len(tiles)
    rows = count // 2
    if count == 0 or count % 2 or any(f"u_tile_{index}" not in tiles for index in range(count)):
        return [f"tiles are not u_tile_0 to u_tile_{count - 1} in two columns"], notes
    width, height = masters[TILE]["size"]
    grid = [[tiles[f"u_tile_{column * rows + row}"] for row in range(rows)] for column in range(2)]
    for column, orientation in ((0, "N"), (1, "FN")):
        for row, tile in enumerate(grid[column]):
            name = f"u_tile_{column * rows + row}"
            if tile["status"] != "FIXED" or tile["orient"] != orientation:
                faults.append(f"{name} is {tile['status']} {tile['orient']}, not FIXED {orientation}")
            if abs(tile["x"] - grid[column][0]["x"]) > TOLERANCE:
                faults.append(f"{name} is not in line with u_tile_{column * rows}")
            if abs(tile["y"] - grid[0][row]["y"]) > TOLERANCE:
                faults.append(f"{name} is not level with u_tile_{row}")
    for name, component in components.items():
        if layout.master(name).get("class") == "BLOCK" and component["master"] != TILE:
            if component["status"] != "FIXED" or component["orient"] not in ("N", "FN"):
                faults.append(f"SRAM {name} is {component['status']} {component['orient']}, not FIXED N or FN")

    # Channels
    row_height = min(master["size"][1] for master in masters.values() if master["class"] == "CORE"
                     and master["size"][1] > 0)
    core_top = max(y for x, y in design["rows"]) + row_height
    channels = {"column": grid[1][0]["x"] - grid[0][0]["x"] - width,
                "north": core_top - grid[0][-1]["y"] - height}
    for row in range(rows - 1):
        channels[f"row {row} to {row + 1}"] = grid[0][row + 1]["y"] - grid[0][row]["y"] - height
    for name, size in channels.items():
        if not 0 < size <= max_channel + TOLERANCE:
            faults.append(f"{name} channel is {size:.3f} um, not over 0 and at most {max_channel:g}")
    notes.append("channels " + ", ".join(f"{name} {size:.3f}" for name, size in channels.items()) + " um")

    # Crossings: every north pin of a tile below the top row meets a south pin of the tile above at
    # the same x, and every north pin of the top row is open, tied in the north channel or turned
    # back into the same tile
    crossings = 0
    for column in range(2):
        for row in range(rows):
            name = f"u_tile_{column * rows + row}"
            above = f"u_tile_{column * rows + row + 1}" if row < rows - 1 else None
            _, top_edge = grid[column][row]["y"], grid[column][row]["y"] + height
            for pin, info in masters[TILE]["pins"].items():
                if info["rect"] is None or abs(info["rect"][3] - height) > TOLERANCE:
                    continue
                x, _ = layout.pin_position(name, pin)
                net = layout.net_of.get((name, pin))
                if info["direction"] == "OUTPUT":
                    partners = layout.reach(net) if net else []
                else:
                    source = layout.driver.get(net)
                    while source and layout.is_buffer(source[0]):
                        source = layout.driver.get(layout.net_of.get((source[0], "A")))
                    partners = [source] if source else []
                if above is None:
                    for instance, partner_pin in partners:
                        if instance == name:
                            continue
                        if layout.master(instance).get("name", "").startswith("TIE"):
                            _, tie_y = layout.pin_position(instance, partner_pin)
                            if not top_edge < tie_y <= core_top:
                                faults.append(f"tie of {name}/{pin} is outside the north channel")
                        else:
                            faults.append(f"{name}/{pin} of the top row reaches {instance}/{partner_pin}")
                    continue
                matches = [item for item in partners if item[0] == above]
                if len(partners) != 1 or len(matches) != 1:
                    faults.append(f"{name}/{pin} does not meet exactly one pin of {above}")
                    continue
                partner_x, _ = layout.pin_position(*matches[0])
                if masters[TILE]["pins"][matches[0][1]]["rect"][1] > TOLERANCE:
                    faults.append(f"{name}/{pin} meets {above}/{matches[0][1]}, which is not on its south edge")
                elif abs(partner_x - x) > TOLERANCE:
                    faults.append(f"{name}/{pin} is {partner_x - x:+.3f} um off {above}/{matches[0][1]}")
                else:
                    crossings += 1
    notes.append(f"{crossings} crossings at zero offset")

    # Ties of unused tile inputs lie in the channel below the tile
    ties = 0
    for name in tiles:
        tile_y = components[name]["y"]
        for pin, info in masters[TILE]["pins"].items():
            if info["direction"] != "INPUT" or info["rect"] is None or info["rect"][1] > TOLERANCE:
                continue
            net = layout.net_of.get((name, pin))
            source = layout.driver.get(net)
            if source and layout.master(source[0]).get("name", "").startswith("TIE"):
                _, tie_y = layout.pin_position(*source)
                if not tile_y - max_channel <= tie_y < tile_y:
                    faults.append(f"tie of {name}/{pin} is not in the channel below the tile")
                if len(layout.loads.get(net, [])) != 1:
                    faults.append(f"tie of {name}/{pin} drives more than that pin")
                ties += 1
    notes.append(f"{ties} ties below tiles")

    # Pins: sides and order
    ports = design["pins"]
    x_low, y_low, x_high, y_high = design["die"]
    placed = set()
    for order, side in ((SOUTH_ORDER, "south"), (WEST_ORDER, "west")):
        previous = None
        for port in order:
            for bit in bits(ports, port):
                placed.add(bit)
                pin = ports[bit]
                if pin["x"] is None:
                    faults.append(f"{bit} has no pin")
                    continue
                along, off_edge = (pin["x"], pin["y"] - y_low) if side == "south" else (pin["y"], pin["x"] - x_low)
                if off_edge > 1.0:
                    faults.append(f"{bit} is not on the {side} edge")
                if previous is not None and along <= previous[1]:
                    faults.append(f"{bit} is not past {previous[0]} on the {side} edge")
                previous = (bit, along)
    for name, pin in ports.items():
        if name not in placed and pin["layer"] is not None and name not in ("VDD", "VSS"):
            faults.append(f"{name} is in no pin group")

    faults += check_scan(layout, settings, rows, notes)
    return faults, notes


def check_scan(layout, settings, rows, notes):
    faults = []
    design = layout.design
    components = design["components"]
    port_net = {pin: net for net, connections in design["nets"].items()
                for instance, pin in connections if instance == "PIN"}
    tile_chains = len(bits(layout.masters[TILE]["pins"], "scan_up_in"))

    def follows(net, instance, pin):
        return (instance, pin) in layout.reach(net)

    # Column chains
    for column in range(2):
        tiles = [f"u_tile_{column * rows + row}" for row in range(rows)]
        for chain in range(tile_chains):
            bit = column * tile_chains + chain
            steps = [(port_net.get(f"scan_in[{bit}]"), tiles[0], f"scan_up_in[{chain}]")]
            for lower, upper in zip(tiles, tiles[1:]):
                steps.append((layout.net_of.get((lower, f"scan_up_out[{chain}]")), upper, f"scan_up_in[{chain}]"))
            steps.append((layout.net_of.get((tiles[-1], f"scan_up_out[{chain}]")), tiles[-1], f"scan_dn_in[{chain}]"))
            for upper, lower in zip(tiles[::-1], tiles[-2::-1]):
                steps.append((layout.net_of.get((upper, f"scan_dn_out[{chain}]")), lower, f"scan_dn_in[{chain}]"))
            for net, instance, pin in steps:
                if net is None or not follows(net, instance, pin):
                    faults.append(f"column chain {bit} does not reach {instance}/{pin}")
            last = layout.net_of.get((tiles[0], f"scan_dn_out[{chain}]"))
            if last is None or port_net.get(f"scan_out[{bit}]") not in walk_buffers(layout, last):
                faults.append(f"column chain {bit} does not reach scan_out[{bit}]")

    # Chains of the top's own flops
    scan_flops = {name for name, component in components.items()
                  if "SI" in layout.master(name).get("pins", {})}
    chained, lengths = set(), []
    first = 2 * tile_chains
    for bit in range(first, len(bits(design["pins"], "scan_in"))):
        net, order = port_net.get(f"scan_in[{bit}]"), []
        while True:
            reached = layout.reach(net)
            flops = [instance for instance, pin in reached if pin == "SI"]
            if not flops and port_net.get(f"scan_out[{bit}]") in walk_buffers(layout, net):
                break
            if len(flops) != 1 or flops[0] in chained or flops[0] in order:
                faults.append(f"chain {bit} breaks after {len(order)} flops")
                break
            order.append(flops[0])
            net = layout.net_of.get((flops[0], "QN")) or layout.net_of.get((flops[0], "Q"))
        chained.update(order)
        lengths.append(len(order))
    if scan_flops - chained:
        faults.append(f"{len(scan_flops - chained)} scan flops are on no chain, such as {sorted(scan_flops - chained)[0]}")
    synchronizers = settings.get("SYNCHRONIZER_INSTANCES", "").split()
    plain = [name for name, component in components.items() if re.match(r"(DFF|DHL|DLL)", component["master"])
             and not any(fnmatch.fnmatch(name, pattern) for pattern in synchronizers)]
    if plain:
        faults.append(f"{len(plain)} flops have no scan, such as {plain[0]}")
    kept = [name for name, component in components.items() if re.match(r"(DFF|DHL|DLL)", component["master"])]
    notes.append(f"top chains of {', '.join(str(length) for length in lengths)} flops, "
                 f"{len(scan_flops)} scan flops, {len(kept) - len(plain)} synchronizer stages")

    # Scan enable: through buffers to every scan flop, clock gate and tile
    enable = port_net.get(settings.get("SCAN_ENABLE", "scan_en"))
    reached = set(layout.reach(enable)) if enable else set()
    widest = max((len(layout.loads.get(net, [])) for net in walk_buffers(layout, enable)), default=0) if enable else 0
    for name, component in components.items():
        pins = layout.master(name).get("pins", {})
        pin = "scan_en" if component["master"] == TILE else "SE" if "SE" in pins else None
        if pin and (name, pin) not in reached:
            faults.append(f"{name}/{pin} is not on the scan enable")
    direct = len(layout.loads.get(enable, [])) if enable else 0
    if direct > 1:
        faults.append(f"the scan enable port drives {direct} pins without a buffer tree")
    notes.append(f"scan enable tree with at most {widest} loads a net")
    return faults


def walk_buffers(layout, net):
    """The net and every net behind buffers and inverters on it."""
    found, pending = [], [net]
    while pending:
        current = pending.pop()
        if current is None or current in found:
            continue
        found.append(current)
        for instance, pin in layout.loads.get(current, []):
            if layout.is_buffer(instance):
                pending += layout.outputs.get(instance, [])
    return found


def read_config(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-channel", type=float, default=10.0)
    arguments = parser.parse_args()
    faults, notes = check(read_def(arguments.def_path), read_lefs(arguments.lef), read_config(arguments.config),
                          arguments.max_channel)
    for note in notes:
        print(f"note: {note}")
    for fault in faults[:50]:
        print(f"FAIL: {fault}")
    print(f"top floorplan check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
