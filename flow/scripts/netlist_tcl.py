#!/usr/bin/env python3
"""Write a synthesized module's cells and connections as Tcl lists for the layout change.

usage: netlist_tcl.py NETLIST MODULE OUT.tcl

OUT.tcl sets module_ports (name direction msb lsb) and module_cells (master name {pin net ...}).
A net that is a port bit is written as port:NAME[BIT] or port:NAME.
"""
import re
import sys


def tcl_word(text):
    return "{" + text + "}"


def escape(name):
    """Brackets in names as the layout database keeps them."""
    return name.replace("[", "\\[").replace("]", "\\]")


def parse(path, module):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"netlist_tcl: module {module} not found in {path}")
    body = match.group(1)
    header, _, body = body.partition(";")

    ports = {}
    widths = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            ports[name] = direction
            if msb:
                widths[name] = (int(msb), int(lsb))
    if any(direction == "inout" for direction in ports.values()):
        sys.exit("netlist_tcl: inout ports are not handled")

    identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    cells = []
    for master, name, pins in re.findall(
            r"^\s*(sg13g2_\w+)\s+(" + identifier + r")\s*\((.*?)\)\s*;", body, re.S | re.M):
        connections = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", pins):
            if net == "":
                continue
            if net.startswith("{") or "'" in net:
                sys.exit(f"netlist_tcl: {name}.{pin} has a concatenation or a constant ({net}), which is not handled")
            net = net.lstrip("\\").strip()
            base = re.sub(r"\[\d+\]$", "", net)
            if base in ports:
                net = "port:" + net
            else:
                net = escape(net)
            connections += [pin, net]
        cells.append((master, escape(name.lstrip("\\").strip()), connections))

    statements = re.findall(r"^\s*(assign)\b", body, re.M)
    if statements:
        sys.exit("netlist_tcl: assign statements are not handled")
    return ports, widths, cells


def main():
    path, module, out = sys.argv[1:4]
    ports, widths, cells = parse(path, module)
    with open(out, "w") as handle:
        handle.write(f"# written by flow/scripts/netlist_tcl.py from {path}, module {module}\n")
        handle.write("set module_ports {\n")
        for name, direction in ports.items():
            msb, lsb = widths.get(name, ("", ""))
            handle.write(f"  {{{name} {direction} {msb} {lsb}}}\n")
        handle.write("}\n")
        handle.write("set module_cells {\n")
        for master, name, connections in cells:
            handle.write(f"  {{{master} {tcl_word(name)} {{{' '.join(tcl_word(c) for c in connections)}}}}}\n")
        handle.write("}\n")
    print(f"{module}: {len(ports)} ports, {len(cells)} cells")


if __name__ == "__main__":
    main()
