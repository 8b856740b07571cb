"""Netlist for an equivalence job whose reference lacks its scan outputs and spare flops."""
import re
import sys

SPARE_FLOP = re.compile(r"^\s*\w+\s+(spare_\w+_flop)\s*\((.*)\)\s*$", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def drop_ports(text, ports):
    for port in ports:
        text = re.sub(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"wire \1" + port + ";", text)
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    kept = [name.strip() for name in header.group(1).split(",") if name.strip() not in ports]
    return text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]


def drop_spare_flops(text):
    """Spare flops that hold a tie at D and drive only scan inputs leave their chains. The checker
    finds no relation for such a register, which the reference lacks, although nothing can see it
    while the scan enable is held low. A spare flop taken into use keeps its place and is compared."""
    statements = text.split(";")
    uses = {}
    ties = set()
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, _, body = match.groups()
        for pin, net in PIN.findall(body):
            uses.setdefault(net.strip(), []).append((index, pin))
            if master.startswith("TIE") and pin in ("L", "H"):
                ties.add(net.strip())

    bridge = {}
    dropped = set()
    for index, statement in enumerate(statements):
        match = SPARE_FLOP.match(statement)
        if not match:
            continue
        pins = {pin: net for pin, net in PIN.findall(match.group(2))}
        if "SI" not in pins or "QN" not in pins or pins.get("D", "").strip() not in ties:
            continue
        loads = [pin for other, pin in uses.get(pins["QN"].strip(), []) if other != index]
        if any(pin != "SI" for pin in loads) or re.search(r"\bassign\b[^;]*" + re.escape(pins["QN"].strip()), text):
            continue
        bridge[pins["QN"].strip()] = pins["SI"]
        dropped.add(index)

    def source(net):
        while net.strip() in bridge:
            net = bridge[net.strip()]
        return net

    def rewire(match):
        net = match.group(1)
        return f".SI({source(net)})" if net.strip() in bridge else match.group(0)

    kept = [statement for index, statement in enumerate(statements) if index not in dropped]
    text = ";".join(kept)
    return re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", rewire, text)


if __name__ == "__main__":
    with open(sys.argv[1]) as netlist:
        sys.stdout.write(drop_spare_flops(drop_ports(netlist.read(), sys.argv[2:])))
