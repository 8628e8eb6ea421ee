import sys

# the spare set of a routed layout, without its wiring, with one group's mux, nor and inverter wired in
# as a metal-only change would (inv0 into nor0, nor0 into the mux, the mux to a port, A1 left on its tie)
GROUP = "spare_fit_03"
PORTS = ("eco_in", "eco_enable", "eco_select", "eco_out")
WIRING = {
    "eco_in": [("inv0", "A")],
    "eco_enable": [("nor0", "B")],
    "eco_select": [("mux", "S")],
    "eco_inverted": [("inv0", "Y"), ("nor0", "A")],
    "eco_nor": [("nor0", "Y"), ("mux", "A0")],
    "eco_out": [("mux", "X")],
}


def main(source, target, shifted=None):
    header = []
    components = []
    nets = []
    section = None
    pending = []
    with open(source) as layout:
        for line in layout:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                    header.append(line.rstrip())
                elif tokens[0] in ("COMPONENTS", "NETS"):
                    section = tokens[0]
                continue
            if tokens == ["END", section]:
                section = None
                continue
            pending.extend(tokens)
            if tokens[-1] != ";":
                continue
            statement, pending = pending, []
            if statement[1].startswith("spare_"):
                if section == "COMPONENTS":
                    components.append(" ".join(statement))
                else:
                    end = statement.index("+") if "+" in statement else len(statement) - 1
                    nets.append(statement[:end])

    # move the used pins off their tie nets
    moved = {(f"{GROUP}_{cell}", pin) for pins in WIRING.values() for cell, pin in pins}
    kept = []
    for net in nets:
        connections = [net[index:index + 4] for index in range(2, len(net), 4)]
        remaining = [c for c in connections if (c[1], c[2]) not in moved]
        kept.append(net[:2] + [token for connection in remaining for token in connection])
    for name, pins in WIRING.items():
        net = ["-", name] + [token for cell, pin in pins for token in ("(", f"{GROUP}_{cell}", pin, ")")]
        if name in PORTS:
            net += ["(", "PIN", name, ")"]
        kept.append(net)

    write(target, header, components, kept)

    # the same change with the nor one site to the right, which no metal-only change may do
    if shifted:
        moved_components = []
        for line in components:
            tokens = line.split()
            if tokens[1] == f"{GROUP}_nor0":
                tokens[tokens.index("(") + 1] = str(int(tokens[tokens.index("(") + 1]) + 480)
            moved_components.append(" ".join(tokens))
        write(shifted, header, moved_components, kept)


def write(target, header, components, kept):
    with open(target, "w") as out:
        out.write("\n".join(header) + "\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for line in components:
            out.write(f"    {line}\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(PORTS)} ;\n")
        for position, name in enumerate(PORTS):
            direction = "OUTPUT" if name == "eco_out" else "INPUT"
            out.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                      f"      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( {2000000 + 4800 * position} 360 ) N ;\n")
        out.write("END PINS\n")
        out.write(f"NETS {len(kept)} ;\n")
        for net in kept:
            out.write(f"    {' '.join(net)} + USE SIGNAL ;\n")
        out.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main(*sys.argv[1:])
