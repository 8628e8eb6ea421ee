import bisect
import re

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.pins = {}
        self.sequential = False
        self.clock_gate = False

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "output"]

    def clock_pins(self):
        return [name for name, pin in self.pins.items() if pin.clock]


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.clock = False
        self.capacitance = 0.0
        self.power = []


def interpolate(axis, values, x):
    if len(values) == 1 or not axis:
        return values[0]
    position = bisect.bisect_left(axis, x)
    position = min(max(position, 1), len(axis) - 1)
    x0, x1 = axis[position - 1], axis[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def numbers(text):
    return [float(v) for v in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


# energies are in the file's units, its capacitance unit times volts squared
def read(path):
    cells = {}
    stack = []
    cell = pin = None
    power = None
    table = None
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            name = name.strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif kind == "pin" and cell is not None:
                pin = cell.pins.setdefault(name, Pin(name))
            elif kind in ("ff", "latch") and cell is not None:
                cell.sequential = True
            elif kind == "internal_power" and pin is not None:
                power = {"when": "", "rise": None, "fall": None}
            elif kind in ("rise_power", "fall_power") and power is not None:
                table = {"kind": kind[:4], "index": [], "index_2": [], "values": []}
            if line.rstrip().endswith("}"):
                stack.pop()
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            key, value = attribute.groups()
            where = stack[-1]
            if where == "cell" and key == "area":
                cell.area = float(value)
            elif where == "cell" and key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif where == "pin" and pin is not None:
                if key == "direction":
                    pin.direction = value.strip()
                elif key == "clock":
                    pin.clock = value.strip() == "true"
                elif key == "capacitance":
                    pin.capacitance = float(value)
            elif where == "internal_power" and key == "when" and power is not None:
                power["when"] = value
        if table is not None:
            if "index_1" in line:
                table["index"] = numbers(line.split("index_1", 1)[1])
            elif "index_2" in line:
                table["index_2"] = numbers(line.split("index_2", 1)[1])
            elif "values" in line:
                table["values"] = numbers(line.split("values", 1)[1])
        if "}" in line and stack:
            closing = line.count("}") - line.count("{")
            for _ in range(max(closing, 0)):
                kind = stack.pop() if stack else None
                if kind in ("rise_power", "fall_power") and table is not None and power is not None:
                    power[table["kind"]] = table
                    table = None
                elif kind == "internal_power" and power is not None and pin is not None:
                    pin.power.append(power)
                    power = None
                elif kind == "pin":
                    pin = None
                elif kind == "cell":
                    cell = None
    return cells


def lookup(table, slew, load):
    values = table["values"]
    if not table["index_2"]:
        return interpolate(table["index"], values, slew)
    width = len(table["index_2"])
    rows = [interpolate(table["index_2"], values[row * width:(row + 1) * width], load)
            for row in range(len(table["index"]))]
    return interpolate(table["index"], rows, slew)


# mean energy of one rising and one falling transition over the pin's states and arcs
def pin_energy(pin, slew, load=0.0):
    totals = []
    for power in pin.power:
        energy = 0.0
        for edge in ("rise", "fall"):
            table = power[edge]
            if table and table["values"]:
                energy += lookup(table, slew, load)
        totals.append(energy)
    return sum(totals) / len(totals) if totals else 0.0
