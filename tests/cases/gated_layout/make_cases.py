import sys
from pathlib import Path

# a placed block small enough to read at a glance: a clock tree of four leaves with an SRAM on one of them,
# and a clock gate with its own leaf over a bank of six registers, whose enable comes from a register
# each case breaks one rule of the clock stage in a copy of it

DIE = (1000, 300)
MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
GATE = "u_unit.u_cg_bank.u_cell"
LEAVES = {"leaf_0": (470, 190), "leaf_1": (600, 150), "leaf_2": (400, 60), "leaf_3": (650, 60)}


class Layout:
    def __init__(self):
        self.cells = {}
        self.nets = {}

    def cell(self, name, master, x, y):
        self.cells[name] = (master, x, y)

    def connect(self, net, name, pin):
        self.nets.setdefault(net, []).append((name, pin))

    def disconnect(self, net, name, pin):
        self.nets[net].remove((name, pin))

    def register(self, name, x, y, clock):
        self.cell(name, "sg13g2_dfrbpq_1", x, y)
        self.connect(clock, name, "CLK")
        self.connect("reset_high", name, "RESET_B")
        self.connect(f"{name}_q", name, "Q")
        self.connect(f"{name}_q", name, "D")

    def bank(self, prefix, count, x, y, clock):
        for index in range(count):
            self.register(f"{prefix}_{index}", x - 12 + 8 * (index % 4), y - 8 + 8 * (index // 4), clock)

    def write(self, path):
        pins = {"clk_core": (500, 0), "en_in": (900, 0)}
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gated_case ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0] * 1000} {DIE[1] * 1000} ) ;",
                 f"COMPONENTS {len(self.cells)} ;"]
        for name, (master, x, y) in sorted(self.cells.items()):
            status = "FIXED" if master == MACRO else "PLACED"
            lines.append(f"    - {name} {master} + {status} ( {round(x * 1000)} {round(y * 1000)} ) N ;")
        lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
        for name, (x, y) in pins.items():
            lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                      "      + PORT",
                      "        + LAYER Metal2 ( -130 0 ) ( 130 260 )",
                      f"        + PLACED ( {x * 1000} {y * 1000} ) N ;"]
        lines += ["END PINS", f"NETS {len(self.nets)} ;"]
        for net, members in sorted(self.nets.items()):
            ends = " ".join(f"( PIN {net} )" if name == "PIN" else f"( {name} {pin} )" for name, pin in members)
            lines.append(f"    - {net} {ends} + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        path.write_text("\n".join(lines) + "\n")


def good():
    layout = Layout()
    layout.cell("tie_high", "sg13g2_tiehi", 520, 120)
    layout.connect("reset_high", "tie_high", "L_HI")
    layout.cell("tie_low", "sg13g2_tielo", 760, 120)
    layout.connect("test_low", "tie_low", "L_LO")

    # tree
    layout.connect("clk_core", "PIN", "")
    layout.cell("clkbuf_root", "sg13g2_buf_8", 500, 110)
    layout.connect("clk_core", "clkbuf_root", "A")
    layout.connect("clk_root", "clkbuf_root", "X")
    for name, (x, y) in LEAVES.items():
        layout.cell(name, "sg13g2_buf_4", x, y)
        layout.connect("clk_root", name, "A")
        layout.connect(f"{name}_net", name, "X")
        layout.bank(f"reg_{name[-1]}", 6, x, y - 20 if y > 100 else y + 20, f"{name}_net")

    # sram on leaf 0, both clock pins
    layout.cell("u_macro", MACRO, 100, 220)
    layout.connect("leaf_0_net", "u_macro", "A_CLK")
    layout.connect("leaf_0_net", "u_macro", "A_BIST_CLK")

    # gate over its bank, enabled from a register on leaf 3
    layout.cell("enable_reg", "sg13g2_dfrbpq_1", 780, 90)
    layout.connect("leaf_3_net", "enable_reg", "CLK")
    layout.connect("reset_high", "enable_reg", "RESET_B")
    layout.connect("en_in", "PIN", "")
    layout.connect("en_in", "enable_reg", "D")
    layout.connect("enable", "enable_reg", "Q")
    layout.cell(GATE, "sg13g2_slgcp_1", 800, 110)
    layout.connect("clk_root", GATE, "CLK")
    layout.connect("enable", GATE, "GATE")
    layout.connect("test_low", GATE, "SCE")
    layout.connect("gated_clk", GATE, "GCLK")
    layout.cell("gate_leaf", "sg13g2_buf_4", 820, 130)
    layout.connect("gated_clk", "gate_leaf", "A")
    layout.connect("gate_leaf_net", "gate_leaf", "X")
    layout.bank("u_unit.bank", 6, 830, 150, "gate_leaf_net")
    return layout


def bist_split():
    layout = good()
    layout.disconnect("leaf_0_net", "u_macro", "A_BIST_CLK")
    layout.connect("leaf_1_net", "u_macro", "A_BIST_CLK")
    return layout


def leaf_crowded():
    layout = good()
    for index in range(6, 9):
        layout.register(f"reg_2_{index}", 390 + 8 * index, 90, "leaf_2_net")
    return layout


def macro_crowded():
    layout = good()
    layout.register("reg_0_6", 500, 170, "leaf_0_net")
    return layout


def gate_unbuffered():
    layout = good()
    members = layout.nets.pop("gate_leaf_net")
    del layout.cells["gate_leaf"]
    layout.disconnect("gated_clk", "gate_leaf", "A")
    for name, pin in members:
        if pin == "CLK":
            layout.connect("gated_clk", name, pin)
    return layout


def stretched_leaf():
    layout = good()
    layout.cells["leaf_2"] = ("sg13g2_buf_4", 980, 290)
    return layout


def gate_far():
    layout = good()
    layout.cells[GATE] = ("sg13g2_slgcp_1", 20, 20)
    return layout


def gate_late():
    layout = good()
    layout.disconnect("enable", GATE, "GATE")
    source = "enable"
    for index in range(16):
        name = f"enable_delay_{index}"
        layout.cell(name, "sg13g2_dlygate4sd3_1", 700 + 2 * index, 20)
        layout.connect(source, name, "A")
        source = f"{name}_net"
        layout.connect(source, name, "X")
    layout.connect(source, GATE, "GATE")
    return layout


def main(folder):
    for case in (good, bist_split, leaf_crowded, macro_crowded, gate_unbuffered, stretched_leaf, gate_far, gate_late):
        case().write(Path(folder) / f"{case.__name__}.def")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else Path(__file__).parent)
