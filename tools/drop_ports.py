"""Turns output ports of a netlist into plain wires, for an equivalence job whose reference lacks them."""
import re
import sys


def drop_ports(text, ports):
    for port in ports:
        text = re.sub(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"wire \1" + port + ";", text)
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    kept = [name.strip() for name in header.group(1).split(",") if name.strip() not in ports]
    return text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]


if __name__ == "__main__":
    with open(sys.argv[1]) as netlist:
        sys.stdout.write(drop_ports(netlist.read(), sys.argv[2:]))
