#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import sys
import tomllib

LAYER_ORDER_TYPES = ("ROUTING",)
BUFFER_PREFIXES = ("BUF", "HB", "INV")


def read_config(path):
    """Plain assignments of a make include; values that use make functions are left as written."""
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lefs(paths):
    layers, masters = [], {}
    for path in paths:
        master = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) == 2:
                layer = {"name": words[1]}
            elif layer is not None and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer is not None and words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif layer is not None and words[0] == "END" and words[1:2] == [layer["name"]]:
                if layer.get("type") in LAYER_ORDER_TYPES and layer["name"] not in [known["name"] for known in layers]:
                    layers.append(layer)
                layer = None
            elif words[0] == "MACRO":
                master = {"name": words[1], "class": "", "pins": {}}
                pin = None
            elif master is not None and words[0] == "CLASS" and not master["class"]:
                master["class"] = words[1]
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = words[1]
            elif master is not None and pin and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif master is not None and words[0] == "END" and words[1:2] == [master["name"]]:
                masters.setdefault(master["name"], master)
                master = None
    return layers, masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, rows, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step_x) / units))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [entry for entry in match.group(1).split(";") if entry.strip()] if match else []

    for entry in section("COMPONENTS"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status, "x": int(x) / units,
                                          "y": int(y) / units, "orient": orient}
    for entry in section("PINS"):
        name = re.search(r"-\s+(\S+)", entry).group(1)
        layer = re.search(r"\+ LAYER (\S+)\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+) (-?\d+) \)", entry)
        pin = {"layer": None, "x": None, "y": None}
        if layer and place:
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            pin = {"layer": layer.group(1), "x": (int(place.group(1)) + (x0 + x1) / 2) / units,
                   "y": (int(place.group(2)) + (y0 + y1) / 2) / units}
        design["pins"][name] = pin
    for entry in section("NETS"):
        name = re.search(r"-\s+(\S+)", entry).group(1)
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    for entry in section("BLOCKAGES"):
        match = re.search(r"PLACEMENT(.*?)RECT\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            design["blockages"].append({"kind": match.group(1).split(),
                                        "box": [int(value) / units for value in match.groups()[1:]]})
    for entry in section("SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return design


def port_bits(design, name):
    bits = [pin for pin in design["pins"] if pin == name or re.fullmatch(re.escape(name) + r"\[\d+\]", pin)]
    return sorted(bits, key=lambda pin: int(re.search(r"(\d+)\]$", pin).group(1)) if "[" in pin else 0)


def check(design, settings, limits, layers, masters):
    faults, notes = [], []
    layer_names = [layer["name"] for layer in layers]
    x_low, y_low, x_high, y_high = design["die"]
    tolerance = 0.001

    # Utilization
    core_area = sum((row[2] - row[0]) * masters_row_height(masters) for row in design["rows"])
    cell_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            faults.append(f"no LEF view of {component['master']}")
        elif master["class"] == "CORE":
            cell_area += master["size"][0] * master["size"][1]
    utilization = 100 * cell_area / core_area if core_area else 0
    limit = float(settings.get("MAX_UTILIZATION", 100))
    notes.append(f"utilization {utilization:.1f}% of a {core_area:.0f} um2 core (at most {limit:g}%)")
    if utilization > limit:
        faults.append(f"utilization {utilization:.1f}% is over {limit:g}%")

    # Keep-outs along the pin edges
    depth = float(settings.get("PIN_EDGE_KEEPOUT_UM", 0))
    if depth:
        core_low = min(row[1] for row in design["rows"])
        core_high = max(row[1] for row in design["rows"]) + masters_row_height(masters)
        for edge, bottom in (("south", core_low), ("north", core_high - depth)):
            found = [blockage for blockage in design["blockages"]
                     if abs(blockage["box"][1] - bottom) < tolerance
                     and abs(blockage["box"][3] - blockage["box"][1] - depth) < tolerance]
            if not found:
                faults.append(f"no placement keep-out of {depth:g} um along the {edge} edge")

    # Pin sides, pairs at zero offset, layers
    pairs = [pair.split(":") for pair in settings.get("PIN_PAIRS", "").split()]
    sides = {name: "south" for name in settings.get("PINS_SOUTH", "").split()}
    sides.update({south: "south" for north, south in pairs})
    sides.update({north: "north" for north, south in pairs})
    sides.update({name: "east" for name in settings.get("PINS_EAST", "").split()})
    edge_layer = {"south": settings.get("PIN_LAYER_SOUTH_NORTH"), "north": settings.get("PIN_LAYER_SOUTH_NORTH"),
                  "east": settings.get("PIN_LAYER_EAST")}
    planned = set()
    for port, side in sides.items():
        for bit in port_bits(design, port):
            planned.add(bit)
            pin = design["pins"][bit]
            if pin["x"] is None:
                faults.append(f"{bit} has no pin")
                continue
            on_edge = {"south": pin["y"] - y_low, "north": y_high - pin["y"], "east": x_high - pin["x"]}[side]
            if on_edge > 1.0:
                faults.append(f"{bit} is not on the {side} edge")
            if pin["layer"] != edge_layer[side]:
                faults.append(f"{bit} is on {pin['layer']}, not {edge_layer[side]}")
    for pin in design["pins"]:
        if pin not in planned and design["pins"][pin]["layer"] is not None and pin not in ("VDD", "VSS"):
            faults.append(f"{pin} is not in the pin plan")
    for north, south in pairs:
        north_bits, south_bits = port_bits(design, north), port_bits(design, south)
        for north_bit, south_bit in zip(north_bits, south_bits):
            offset = design["pins"][north_bit]["x"] - design["pins"][south_bit]["x"]
            if abs(offset) > tolerance:
                faults.append(f"{north_bit} is {offset:+.3f} um off {south_bit}")

    # Macros
    allowed = settings.get("MACRO_ORIENTATIONS", "N FN FS S").split()
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    for name, component in macros.items():
        if component["status"] != "FIXED" or component["orient"] not in allowed:
            faults.append(f"macro {name} is {component['status']} {component['orient']}, not FIXED in {allowed}")
    notes.append(f"{len(macros)} macros")

    # Scan chains
    faults += check_chains(design, settings, masters, notes)

    # Routing layers
    top_layer = limits.get("routing", {}).get("top_layer")
    top_supply = limits.get("routing", {}).get("top_supply_layer")
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the limits say {top_layer}")
    for bit, pin in design["pins"].items():
        if pin["layer"] and layer_names.index(pin["layer"]) > layer_names.index(top_layer):
            faults.append(f"{bit} is on {pin['layer']}, over {top_layer}")
    for layer in design["special_layers"]:
        if layer in layer_names and layer_names.index(layer) > layer_names.index(top_supply):
            faults.append(f"supply wire on {layer}, over {top_supply}")
    return faults, notes


def masters_row_height(masters):
    return min(master["size"][1] for master in masters.values() if master["class"] == "CORE" and "size" in master)


def check_chains(design, settings, masters, notes):
    faults = []
    loads, driver, outputs_of = {}, {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            direction = masters.get(design["components"].get(instance, {}).get("master"), {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver[(instance, pin)] = net
                outputs_of.setdefault(instance, []).append(net)
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_net = {pin: net for net, connections in design["nets"].items()
                for instance, pin in connections if instance == "PIN"}

    def master_of(instance):
        return masters[design["components"][instance]["master"]]

    def next_scan_input(net):
        """The scan inputs and output ports that a net reaches through buffers and inverters."""
        found, ports, pending = [], [], [net]
        while pending:
            current = pending.pop()
            ports += [pin for pin, port_net_name in port_net.items() if port_net_name == current
                      and design["pins"].get(pin) is not None]
            for instance, pin in loads.get(current, []):
                name = master_of(instance)["name"]
                if pin == "SI":
                    found.append(instance)
                elif name.startswith(BUFFER_PREFIXES):
                    pending += outputs_of.get(instance, [])
        return found, ports

    scan_flops = {name for name, component in design["components"].items()
                  if "SI" in masters.get(component["master"], {}).get("pins", {})}
    enable_net = port_net.get(settings.get("SCAN_ENABLE", "scan_en"))
    synchronizers = settings.get("SYNCHRONIZER_INSTANCES", "").split()
    chained, lengths = set(), []
    for variable, direction in (("SCAN_CHAINS_UP", "up"), ("SCAN_CHAINS_DOWN", "down")):
        for chain in settings.get(variable, "").split():
            scan_in, scan_out = chain.split(":")
            for input_bit, output_bit in zip(port_bits(design, scan_in), port_bits(design, scan_out)):
                south, north = (input_bit, output_bit) if direction == "up" else (output_bit, input_bit)
                if design["pins"][south]["y"] is None or design["pins"][north]["y"] is None \
                        or design["pins"][south]["y"] > design["pins"][north]["y"]:
                    faults.append(f"chain {input_bit} does not run {direction}")
                order, net = [], port_net.get(input_bit)
                while True:
                    found, ports = next_scan_input(net)
                    if output_bit in ports and not found:
                        break
                    if len(found) != 1 or found[0] in chained or found[0] in order:
                        faults.append(f"chain {input_bit} breaks after {len(order)} flops")
                        break
                    order.append(found[0])
                    net = driver.get((found[0], "QN")) or driver.get((found[0], "Q"))
                if order and any(fnmatch.fnmatch(order[-1], pattern) for pattern in synchronizers):
                    faults.append(f"chain {input_bit} ends on the synchronizer stage {order[-1]}")
                chained.update(order)
                lengths.append(len(order))
    missing = scan_flops - chained
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops")
    plain = [name for name, component in design["components"].items()
             if re.match(r"(DFF|DHL|DLL)", component["master"])
             and not any(fnmatch.fnmatch(name, pattern) for pattern in synchronizers)]
    if plain:
        faults.append(f"{len(plain)} flops have no scan, such as {plain[0]}")
    enable_tree, pending = set(), [(enable_net, False)]
    while pending:
        net, inverted = pending.pop()
        enable_tree.add((net, inverted))
        for instance, pin in loads.get(net, []):
            name = master_of(instance)["name"]
            if name.startswith(BUFFER_PREFIXES):
                flip = inverted != name.startswith("INV")
                pending += [(output, flip) for output in outputs_of.get(instance, [])
                            if (output, flip) not in enable_tree]
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin == "SE" and (net, False) not in enable_tree:
                faults.append(f"{instance}/SE is on {net}, not on the scan enable")
    notes.append(f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{len(scan_flops)} scan flops")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    settings = read_config(arguments.config)
    with open(arguments.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    layers, masters = read_lefs(arguments.lef)
    faults, notes = check(read_def(arguments.def_path), settings, limits, layers, masters)
    for note in notes:
        print(f"note: {note}")
    for fault in faults[:50]:
        print(f"FAIL: {fault}")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
