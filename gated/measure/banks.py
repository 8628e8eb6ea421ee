#!/usr/bin/env python3
"""usage: banks.py NAMED_JSON REGISTERS_JSON CONDITIONS_CSV OUT_DIR"""

import csv
import json
import os
import re
import sys
from collections import defaultdict

TOP = "tenino_dpd"
BENCH_PATH = "tenino_dpd_tb.dut"
MONITOR = "gated_measure_monitor"
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
DESCRIPTION_LIMIT = 160

REGISTER_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
    "$aldff", "$aldffe", "$dffsr", "$dffsre",
}


def fail(message):
    sys.exit(f"banks: {message}")


def load_module(path):
    with open(path) as handle:
        design = json.load(handle)
    if TOP not in design["modules"]:
        fail(f"{path} has no module {TOP}")
    return design, design["modules"][TOP]


def public_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index))
    return names


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


# register names, from the cells before enable extraction
def register_names(named_module):
    names = public_names(named_module)
    by_wire_bit = {}
    home = {}
    for cell_name, cell in named_module["cells"].items():
        if cell["type"] not in REGISTER_TYPES:
            continue
        if not cell_name.startswith("$driver$"):
            fail(f"register cell {cell_name} has no register name")
        register = cell_name[len("$driver$"):]
        for offset, bit in enumerate(cell["connections"]["Q"]):
            aliases = names.get(bit, [])
            if not aliases:
                fail(f"register {register} bit {offset} has no named net")
            for wire, index in aliases:
                by_wire_bit[(wire, index)] = (register, offset)
                if register == wire or register.startswith(wire + "[") or register.startswith(wire + "."):
                    home[(register, offset)] = (wire, index)
            if (register, offset) not in home:
                fail(f"register {register} bit {offset} has no net of its own name")
    return by_wire_bit, home


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.names = public_names(module)
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port, index)
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.ports[bit] = (name, index, port["direction"])
        self.next_bit = 1 + max(
            [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
            + [bit for cell in self.cells.values() for sig in cell["connections"].values() for bit in sig if isinstance(bit, int)])


# load condition as an expression over nets
# nodes: ("const", v), ("bit", b), ("not", x), ("and", x, y), ("or", x, y), ("mux", s, a, b)
TRUE = ("const", 1)
FALSE = ("const", 0)


def make_not(x):
    if x[0] == "const":
        return ("const", 1 - x[1])
    if x[0] == "not":
        return x[1]
    return ("not", x)


def make_and(x, y):
    if x == FALSE or y == FALSE:
        return FALSE
    if x == TRUE:
        return y
    if y == TRUE:
        return x
    return ("and",) + tuple(sorted((x, y), key=repr))


def make_or(x, y):
    if x == TRUE or y == TRUE:
        return TRUE
    if x == FALSE:
        return y
    if y == FALSE:
        return x
    return ("or",) + tuple(sorted((x, y), key=repr))


def make_mux(select, low, high):
    if low == high:
        return low
    if select[0] == "const":
        return high if select[1] else low
    if low == FALSE and high == TRUE:
        return select
    if low == TRUE and high == FALSE:
        return make_not(select)
    if low == FALSE:
        return make_and(select, high)
    if high == FALSE:
        return make_and(make_not(select), low)
    return ("mux", select, low, high)


def signal(bit, polarity=True):
    node = canonical(bit)
    return node if polarity else make_not(node)


# a select bit in its simplest form, so that the bits of one word share one condition
CANONICAL = {}


def canonical(bit):
    if bit in ("0", "x", "z"):
        return FALSE
    if bit == "1":
        return TRUE
    if bit in CANONICAL:
        return CANONICAL[bit]
    node = ("bit", bit)
    source = NETLIST.driver.get(bit)
    if source:
        cell_name, port, index = source
        cell = NETLIST.cells[cell_name]
        connections = cell["connections"]
        if cell["type"] in ("$mux", "$_MUX_", "$bwmux"):
            low, high = connections["A"][index], connections["B"][index]
            if not isinstance(low, int) and not isinstance(high, int):
                select = connections["S"][index if cell["type"] == "$bwmux" else 0]
                node = make_mux(canonical(select), canonical(low), canonical(high))
        elif cell["type"] == "$demux":
            width = len(connections["A"])
            case = index // width
            node = make_and(("eq", tuple(connections["S"]), case), canonical(connections["A"][index % width]))
    CANONICAL[bit] = node
    return node


# the condition under which the mux tree in front of a register feeds back its own output;
# the extraction leaves such trees where a mux output has two readers (arrays written at two indexes)
def hold_condition(netlist, data_bit, q_bit, memo):
    if data_bit == q_bit:
        return TRUE
    if not isinstance(data_bit, int):
        return FALSE
    key = (data_bit, q_bit)
    if key in memo:
        return memo[key]
    memo[key] = FALSE
    result = FALSE
    source = netlist.driver.get(data_bit)
    if source:
        cell_name, port, index = source
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in ("$mux", "$_MUX_"):
            low = hold_condition(netlist, connections["A"][index], q_bit, memo)
            high = hold_condition(netlist, connections["B"][index], q_bit, memo)
            result = make_mux(signal(connections["S"][0]), low, high)
        elif kind == "$bwmux":
            low = hold_condition(netlist, connections["A"][index], q_bit, memo)
            high = hold_condition(netlist, connections["B"][index], q_bit, memo)
            result = make_mux(signal(connections["S"][index]), low, high)
        elif kind == "$pmux":
            width = len(connections["A"])
            selects = connections["S"]
            none_selected = TRUE
            for select in selects:
                none_selected = make_and(none_selected, make_not(signal(select)))
            result = make_and(none_selected, hold_condition(netlist, connections["A"][index], q_bit, memo))
            for case, select in enumerate(selects):
                branch = hold_condition(netlist, connections["B"][case * width + index], q_bit, memo)
                result = make_or(result, make_and(signal(select), branch))
    memo[key] = result
    return result


# whether the data reaches back to the register's own output other than through the hold muxes
# (counters, accumulators, state machines); a word-level cell counts every input bit for each output bit
def depends_on(netlist, bit, target, memo, top=True, depth=0):
    if bit == target:
        return True
    if not isinstance(bit, int) or depth > 400:
        return False
    key = (bit, top)
    if key in memo:
        return memo[key]
    memo[key] = False
    result = False
    source = netlist.driver.get(bit)
    if source:
        cell_name, port, index = source
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        if kind not in REGISTER_TYPES and kind.startswith("$"):
            mux = kind in ("$mux", "$_MUX_", "$bwmux", "$pmux")
            bitwise = mux or kind in ("$and", "$or", "$xor", "$xnor", "$not", "$_AND_", "$_OR_", "$_NOT_", "$_XOR_")
            for in_port, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                bits = cell["connections"][in_port]
                if bitwise and in_port != "S" and len(bits) == len(cell["connections"][port]):
                    bits = [bits[index]]
                elif kind == "$pmux" and in_port == "B":
                    width = len(cell["connections"]["A"])
                    bits = bits[index::width]
                if mux and top and in_port != "S":
                    bits = [b for b in bits if b != target]
                if any(depends_on(netlist, b, target, memo, top and mux and in_port != "S", depth + 1) for b in bits):
                    result = True
                    break
    memo[key] = result
    return result


# readable text of a condition
OPERATORS = {
    "$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">=",
    "$logic_and": "&&", "$logic_or": "||", "$and": "&", "$or": "|", "$xor": "^",
    "$add": "+", "$sub": "-", "$_AND_": "&", "$_OR_": "|", "$_XOR_": "^",
}
UNARY = {"$logic_not": "!", "$not": "~", "$reduce_or": "|", "$reduce_bool": "|", "$reduce_and": "&", "$_NOT_": "!"}


class Describer:
    def __init__(self, netlist, unit):
        self.netlist = netlist
        self.unit = unit

    def short(self, name):
        prefix = self.unit + "."
        return name[len(prefix):] if name.startswith(prefix) else name

    def best_name(self, bit):
        aliases = self.netlist.names.get(bit, [])
        if not aliases:
            return None
        same_unit = [a for a in aliases if a[0].startswith(self.unit + ".")]
        pool = same_unit or aliases
        return min(pool, key=lambda a: (a[0].count("."), len(a[0]), a[0]))

    def sig(self, bits, depth):
        if all(b in ("0", "1") for b in bits):
            value = int("".join(reversed(bits)), 2)
            return f"{len(bits)}'d{value}" if len(bits) > 1 else str(value)
        # one named wire, whole or a slice
        first = self.best_name(bits[0]) if isinstance(bits[0], int) else None
        if first:
            wire, low = first
            net = self.netlist.module["netnames"][wire]["bits"]
            if net[low:low + len(bits)] == list(bits):
                name = self.short(wire)
                if len(net) == len(bits):
                    return name
                if len(bits) == 1:
                    return f"{name}[{low}]"
                return f"{name}[{low + len(bits) - 1}:{low}]"
        if len(bits) == 1:
            return self.bit(bits[0], depth)
        # concatenation, most significant part first
        parts = []
        start = 0
        while start < len(bits):
            end = start + 1
            while end < len(bits) and self._continues(bits[end - 1], bits[end]):
                end += 1
            parts.append(self.sig(bits[start:end], depth))
            start = end
        return "{" + ", ".join(reversed(parts)) + "}"

    def _continues(self, previous, bit):
        if previous in ("0", "1") and bit in ("0", "1"):
            return True
        if not isinstance(previous, int) or not isinstance(bit, int):
            return False
        a = self.best_name(previous)
        b = self.best_name(bit)
        return bool(a and b and a[0] == b[0] and b[1] == a[1] + 1)

    def bit(self, bit, depth):
        if bit in ("0", "1"):
            return bit
        if not isinstance(bit, int):
            return "x"
        named = self.best_name(bit)
        if named:
            wire, index = named
            width = len(self.netlist.module["netnames"][wire]["bits"])
            return self.short(wire) if width == 1 else f"{self.short(wire)}[{index}]"
        return self.cell_output(bit, depth)

    def cell_output(self, bit, depth):
        source = self.netlist.driver.get(bit)
        if not source:
            return "?"
        if depth > 6:
            return "..."
        cell_name, port, index = source
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        width = len(connections[port])
        if kind in OPERATORS and width == 1 and kind not in ("$add", "$sub"):
            return f"({self.sig(connections['A'], depth + 1)} {OPERATORS[kind]} {self.sig(connections['B'], depth + 1)})"
        if kind in ("$and", "$or", "$xor", "$_AND_", "$_OR_", "$_XOR_"):
            return f"({self.bit(connections['A'][index], depth + 1)} {OPERATORS[kind]} {self.bit(connections['B'][index], depth + 1)})"
        if kind in ("$not", "$_NOT_"):
            inner = self.bit(connections['A'][index], depth + 1)
            return {"0": "1", "1": "0"}.get(inner, f"!{inner}")
        if kind in UNARY and width == 1:
            return f"{UNARY[kind]}{self.sig(connections['A'], depth + 1)}"
        if kind in ("$mux", "$_MUX_"):
            return (f"({self.bit(connections['S'][0], depth + 1)} ? {self.bit(connections['B'][index], depth + 1)}"
                    f" : {self.bit(connections['A'][index], depth + 1)})")
        if kind == "$bwmux":
            return (f"({self.bit(connections['S'][index], depth + 1)} ? {self.bit(connections['B'][index], depth + 1)}"
                    f" : {self.bit(connections['A'][index], depth + 1)})")
        if kind == "$demux":
            return f"({self.sig(connections['S'], depth + 1)} == {index // max(1, len(connections['A']))})"
        return f"{kind.lstrip('$')}(...)"

    def node(self, node, depth=0):
        kind = node[0]
        if kind == "const":
            return str(node[1])
        if kind == "bit":
            return self.bit(node[1], depth)
        if kind == "not":
            return f"!{self.node(node[1], depth)}"
        if kind in ("and", "or"):
            joiner = " && " if kind == "and" else " || "
            return "(" + joiner.join(self.node(n, depth) for n in node[1:]) + ")"
        if kind == "mux":
            return f"({self.node(node[1], depth)} ? {self.node(node[3], depth)} : {self.node(node[2], depth)})"
        if kind == "eq":
            return f"({self.sig(list(node[1]), depth)} == {node[2]})"
        return "?"


def tidy(text):
    if text.startswith("(") and text.endswith(")"):
        level = 0
        for position, char in enumerate(text):
            level += {"(": 1, ")": -1}.get(char, 0)
            if level == 0 and position < len(text) - 1:
                break
        else:
            text = text[1:-1]
    if len(text) > DESCRIPTION_LIMIT:
        text = text[:DESCRIPTION_LIMIT - 4].rstrip() + " ..."
    return text


# constants a register can load: a mux input reached from its data input through muxes alone
def constant_inputs(netlist, bit, seen, depth=0):
    if not isinstance(bit, int) or bit in seen or depth > 30:
        return set()
    seen.add(bit)
    source = netlist.driver.get(bit)
    if not source:
        return set()
    cell_name, port, index = source
    cell = netlist.cells[cell_name]
    connections = cell["connections"]
    branches = []
    if cell["type"] in ("$mux", "$_MUX_", "$bwmux"):
        branches = [("A", connections["A"][index]), ("B", connections["B"][index])]
    elif cell["type"] == "$pmux":
        width = len(connections["A"])
        branches = [("A", connections["A"][index])] + [(f"B{case}", connections["B"][case * width + index]) for case in range(len(connections["S"]))]
    found = set()
    for branch, source_bit in branches:
        if source_bit in ("0", "1"):
            found.add((cell_name, branch, source_bit))
        else:
            found |= constant_inputs(netlist, source_bit, seen, depth + 1)
    return found


# clear where one mux loads zero into every bit, constant where it loads another value
def synchronous_constant(per_bit):
    common = None
    for found in per_bit:
        keys = {(cell, branch) for cell, branch, _ in found}
        common = keys if common is None else common & keys
    if not common:
        return "no"
    kinds = set()
    for key in common:
        values = {value for found in per_bit for cell, branch, value in found if (cell, branch) == key}
        kinds.add("clear" if values == {"0"} else "constant")
    return "clear" if "clear" in kinds else "constant"


# clock of a register: root port and the gate cell in between, if any
def clock_domain(netlist, bit):
    if isinstance(bit, int) and bit in netlist.ports:
        return netlist.ports[bit][0], ""
    source = netlist.driver.get(bit)
    if not source:
        fail(f"clock net {bit} has no driver")
    cell_name, port, index = source
    cell = netlist.cells[cell_name]
    if cell["type"] in GATE_CELLS:
        root, parent = clock_domain(netlist, cell["connections"]["CLK"][0])
        if parent:
            fail(f"gate {cell_name} sits behind gate {parent}")
        return root, cell_name
    fail(f"clock net {bit} is driven by {cell['type']} {cell_name}, which is no clock gate")


# load conditions as written in the RTL, matched by register name
def read_conditions(path):
    table = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            pattern = re.escape(row["register"]).replace(r"\[\*\]", r"\[(\d+)\]").replace(r"\*", r"\w*")
            table.append({"pattern": re.compile(pattern + "$"), "text": row["condition"], "clear": row["clear"],
                          "register": row["register"], "used": False})
    return table


def written_condition(table, register, field="text"):
    for entry in table:
        match = entry["pattern"].match(register)
        if match:
            entry["used"] = True
            index = match.group(1) if match.groups() else ""
            return entry[field].replace("{index}", index)
    return None


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    named_path, registers_path, conditions_path, out_dir = sys.argv[1:]
    conditions = read_conditions(conditions_path)
    os.makedirs(out_dir, exist_ok=True)

    _, named_module = load_module(named_path)
    design, module = load_module(registers_path)
    by_wire_bit, home = register_names(named_module)
    netlist = Netlist(module)
    global NETLIST
    NETLIST = netlist

    # register bits with their load conditions
    registers = {}
    bits = []
    hold_memo = {}
    for cell_name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind not in REGISTER_TYPES:
            continue
        if kind in ("$dffsr", "$dffsre", "$aldff", "$aldffe"):
            fail(f"{cell_name}: register type {kind} is not handled")
        parameters = cell["parameters"]
        connections = cell["connections"]
        clock_bit = connections["CLK"][0]
        clock_edge = "posedge" if int(parameters["CLK_POLARITY"], 2) else "negedge"
        enable = TRUE
        if "EN" in connections:
            enable = signal(connections["EN"][0], bool(int(parameters["EN_POLARITY"], 2)))
        clear = None
        if "SRST" in connections:
            clear = signal(connections["SRST"][0], bool(int(parameters["SRST_POLARITY"], 2)))
        reset_value = parameters.get("ARST_VALUE") or parameters.get("SRST_VALUE")
        for offset, q_bit in enumerate(connections["Q"]):
            named = None
            for wire, index in netlist.names.get(q_bit, []):
                if (wire, index) in by_wire_bit:
                    named = by_wire_bit[(wire, index)]
                    break
            if not named:
                fail(f"{cell_name} bit {offset} matches no register of the named design")
            register, register_bit = named
            data_bit = connections["D"][offset]
            hold = hold_condition(netlist, data_bit, q_bit, hold_memo)
            load = make_and(enable, make_not(hold))
            if clear is not None:
                load = make_or(load, clear) if kind == "$sdffe" or kind == "$sdff" else load
            constants = constant_inputs(netlist, data_bit, set())
            wire, wire_index = home[(register, register_bit)]
            feedback = depends_on(netlist, data_bit, q_bit, {}) if load != TRUE else False
            reset = None
            if reset_value:
                value = reset_value[len(reset_value) - 1 - offset]
                reset = value if value in "01" else None
            bits.append({
                "register": register, "bit": register_bit, "q": q_bit,
                "clock": clock_bit, "edge": clock_edge, "load": load,
                "async_reset": kind.startswith("$a"), "reset": reset, "constants": constants,
                "feedback": feedback, "wire": wire, "wire_index": wire_index,
            })
            registers.setdefault(register, []).append(len(bits) - 1)

    # domains and banks
    domains = {}
    for clock_bit in sorted({b["clock"] for b in bits}, key=str):
        domains[clock_bit] = clock_domain(netlist, clock_bit)
    gate_enables = {}
    for clock_bit, (root, gate) in domains.items():
        if gate:
            gate_enables[gate] = netlist.cells[gate]["connections"]["GATE"][0]

    bank_keys = {}
    for entry in bits:
        key = (unit_of(entry["register"]), entry["clock"], entry["edge"], entry["load"])
        bank_keys.setdefault(key, []).append(entry)

    banks = []
    for (unit, clock_bit, edge, load), members in bank_keys.items():
        root, gate = domains[clock_bit]
        names = []
        for entry in members:
            if entry["register"] not in names:
                names.append(entry["register"])
        widths = defaultdict(int)
        for entry in members:
            widths[entry["register"]] += 1
        largest = max(names, key=lambda n: (widths[n], -names.index(n)))
        describer = Describer(netlist, unit)
        extracted = "every cycle" if load == TRUE else tidy(describer.node(load))
        written = None if load == TRUE else written_condition(conditions, largest)
        others = set()
        if load != TRUE:
            for name in names:
                text = written_condition(conditions, name)
                if text != written:
                    others.add(name)
        banks.append({
            "clock_bit": clock_bit, "edge": edge, "load": load, "root": root, "gate": gate,
            "unit": unit, "registers": names, "widths": dict(widths),
            "width": len(members), "largest": largest, "extracted": extracted,
            "description": written or extracted, "written": written is not None,
            "disagree": sorted(others), "members": members,
        })

    # stable order: unit, domain, widest first
    banks.sort(key=lambda b: (b["load"] == TRUE, b["unit"], b["root"], b["gate"], -b["width"], b["largest"]))
    used_names = set()
    for number, bank in enumerate(banks):
        bank["id"] = number
        label = bank["largest"]
        if bank["load"] == TRUE:
            label = f"{bank['unit']} every cycle" + (f" ({bank['gate']})" if bank["gate"] else f" ({bank['root']})")
            if bank["edge"] == "negedge":
                label += " falling edge"
        elif len(bank["registers"]) > 1:
            label += f" +{len(bank['registers']) - 1}"
        repeat = 1
        while label in used_names:
            repeat += 1
            label = f"{label.split(' (')[0]} ({repeat})"
        used_names.add(label)
        bank["name"] = label
        for entry in bank["members"]:
            entry["bank"] = number

    # named nets for the monitor: one per load condition and one per clock
    netnames = module["netnames"]
    new_cells = {}
    built = {}

    def build(node):
        if node in built:
            return built[node]
        kind = node[0]
        if kind == "const":
            result = str(node[1])
        elif kind == "bit":
            result = node[1]
        else:
            output = netlist.next_bit
            netlist.next_bit += 1
            if kind == "not":
                cell = {"type": "$_NOT_", "port_directions": {"A": "input", "Y": "output"},
                        "connections": {"A": [build(node[1])], "Y": [output]}}
            elif kind == "eq":
                width = len(node[1])
                constant = [str((node[2] >> k) & 1) for k in range(width)]
                cell = {"type": "$eq",
                        "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": f"{width:032b}",
                                       "B_WIDTH": f"{width:032b}", "Y_WIDTH": f"{1:032b}"},
                        "port_directions": {"A": "input", "B": "input", "Y": "output"},
                        "connections": {"A": list(node[1]), "B": constant, "Y": [output]}}
            elif kind in ("and", "or"):
                operands = [build(n) for n in node[1:]]
                cell = {"type": "$_AND_" if kind == "and" else "$_OR_",
                        "port_directions": {"A": "input", "B": "input", "Y": "output"},
                        "connections": {"A": [operands[0]], "B": [operands[1]], "Y": [output]}}
            else:
                cell = {"type": "$_MUX_",
                        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                        "connections": {"A": [build(node[2])], "B": [build(node[3])], "S": [build(node[1])],
                                        "Y": [output]}}
            cell.setdefault("parameters", {})
            cell.update({"hide_name": 1, "attributes": {}})
            new_cells[f"$measure$load${output}"] = cell
            result = output
        built[node] = result
        return result

    for bank in banks:
        net = build(bank["load"])
        netnames[f"measure_load_{bank['id']}"] = {"hide_name": 0, "bits": [net], "attributes": {}}
        if bank["load"] != TRUE:
            netnames[f"measure_q_{bank['id']}"] = {"hide_name": 0, "bits": [e["q"] for e in bank["members"]],
                                                   "attributes": {}}
    clock_names = {}
    for number, clock_bit in enumerate(domains):
        clock_names[clock_bit] = f"measure_clock_{number}"
        netnames[clock_names[clock_bit]] = {"hide_name": 0, "bits": [clock_bit], "attributes": {}}
    module["cells"].update(new_cells)
    with open(os.path.join(out_dir, "measured.json"), "w") as handle:
        json.dump(design, handle)

    # monitor, a second top beside the testbench
    # a bank whose load condition is false at an edge must hold its value to the next edge, which checks the condition
    dut = BENCH_PATH
    roots = sorted({root for root, _ in domains.values()})
    resets = f"{dut}.rst_core_n === 1'b1 && {dut}.presetn === 1'b1"
    lines = [f"module {MONITOR};", ""]
    for root in roots:
        lines.append(f"  longint {root}_cycles = 0;")
    lines += [
        f"  longint loads [{len(banks)}];",
        f"  longint changes [{len(banks)}];",
        f"  longint unknown [{len(banks)}];",
        f"  longint edges [{len(domains)}];",
        f"  bit holding [{len(banks)}];",
        "  realtime last_edge = 0;",
    ]
    for bank in banks:
        if bank["load"] != TRUE:
            lines.append(f"  logic [{bank['width'] - 1}:0] held_{bank['id']};")
    lines += ["", "  initial begin"]
    lines.append(f"    for (int n = 0; n < {len(banks)}; n++) begin")
    lines.append("      loads[n] = 0;")
    lines.append("      changes[n] = 0;")
    lines.append("      unknown[n] = 0;")
    lines.append("      holding[n] = 0;")
    lines.append("    end")
    lines.append(f"    for (int n = 0; n < {len(domains)}; n++) edges[n] = 0;")
    lines += ["  end", ""]
    for root in roots:
        lines.append(f"  always @(posedge {dut}.{root}) begin")
        lines.append(f"    {root}_cycles++;")
        if root == "clk_core":
            lines.append("    last_edge = $realtime;")
        lines += ["  end", ""]
    for number, clock_bit in enumerate(domains):
        for edge in ("posedge", "negedge"):
            members = [b for b in banks if b["clock_bit"] == clock_bit and b["edge"] == edge]
            if not members:
                continue
            lines.append(f"  always @({edge} {dut}.{clock_names[clock_bit]}) begin")
            if edge == "posedge":
                lines.append(f"    edges[{number}]++;")
            for bank in members:
                n = bank["id"]
                load = f"{dut}.measure_load_{n}"
                lines.append(f"    if ({load} === 1'b1) loads[{n}]++;")
                if bank["load"] == TRUE:
                    continue
                q = f"{dut}.measure_q_{n}"
                lines.append(f"    if ({resets} && $isunknown({load})) unknown[{n}]++;")
                lines.append(f"    if (holding[{n}] && {resets} && {q} !== held_{n}) changes[{n}]++;")
                lines.append(f"    held_{n} = {q};")
                lines.append(f"    holding[{n}] = {load} === 1'b0 && {resets};")
            lines += ["  end", ""]
    lines.append("  final begin")
    for root in roots:
        lines.append(f"    $display(\"MEASURE cycles {root} %0d\", {root}_cycles);")
    lines.append("    $display(\"MEASURE last_edge_ns %0.3f\", last_edge);")
    lines.append(f"    for (int n = 0; n < {len(domains)}; n++) $display(\"MEASURE clock %0d %0d\", n, edges[n]);")
    lines.append(f"    for (int n = 0; n < {len(banks)}; n++) "
                 "$display(\"MEASURE load %0d %0d %0d %0d\", n, loads[n], changes[n], unknown[n]);")
    lines += ["  end", "", "endmodule"]
    with open(os.path.join(out_dir, "monitor.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # inventory
    register_rows = []
    for register, indices in registers.items():
        entries = [bits[i] for i in indices]
        entries.sort(key=lambda e: e["bit"])
        bank_ids = sorted({e["bank"] for e in entries})
        root, gate = domains[entries[0]["clock"]]
        resets = {e["reset"] for e in entries}
        register_rows.append({
            "unit": unit_of(register), "register": register, "width": len(entries),
            "root": root, "gate": gate, "edge": entries[0]["edge"],
            "banks": bank_ids,
            "enable": "; ".join(banks[i]["description"] for i in bank_ids),
            "extracted": "; ".join(banks[i]["extracted"] for i in bank_ids),
            "constant_load": synchronous_constant([e["constants"] for e in entries]),
            "clear": "" if all(banks[i]["load"] == TRUE for i in bank_ids)
                     else written_condition(conditions, register, "clear") or "",
            "reset": "none" if resets == {None} else "async" if all(e["async_reset"] for e in entries) else "mixed",
            "feedback_bits": sum(1 for e in entries if e["feedback"]),
        })
    register_rows.sort(key=lambda r: (r["unit"], r["register"]))

    inventory = {
        "domains": [{"clock": clock_names[clock_bit], "root": root, "gate": gate, "index": number}
                    for number, (clock_bit, (root, gate)) in enumerate(domains.items())],
        "banks": [{
            "id": b["id"], "name": b["name"], "unit": b["unit"], "root": b["root"], "gate": b["gate"],
            "edge": b["edge"], "every_cycle": b["load"] == TRUE, "width": b["width"],
            "registers": b["registers"], "widths": b["widths"], "description": b["description"],
            "extracted": b["extracted"], "written": b["written"], "disagree": b["disagree"],
            "clock": clock_names[b["clock_bit"]],
        } for b in banks],
        "registers": register_rows,
        "bits": [{"register": e["register"], "bit": e["bit"], "bank": e["bank"], "feedback": e["feedback"],
                  "wire": e["wire"], "wire_index": e["wire_index"]}
                 for e in bits],
    }
    with open(os.path.join(out_dir, "inventory.json"), "w") as handle:
        json.dump(inventory, handle, indent=1)

    with open(os.path.join(out_dir, "registers.csv"), "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["unit", "domain", "register", "width", "enable", "enable_netlist", "synchronous_clear",
                         "constant_load", "reset", "bank", "self_dependent_bits"])
        for row in register_rows:
            domain = row["root"] + (f" via {row['gate']}" if row["gate"] else "")
            if row["edge"] == "negedge":
                domain += " (falling)"
            writer.writerow([row["unit"], domain, row["register"], row["width"], row["enable"], row["extracted"],
                             row["clear"] or "no",
                             row["constant_load"], row["reset"], " ".join(banks[i]["name"] for i in row["banks"]), row["feedback_bits"]])

    for entry in conditions:
        if not entry["used"]:
            fail(f"{conditions_path}: {entry['register']} matches no register with an enable")
    for bank in banks:
        if bank["load"] != TRUE and not bank["written"]:
            print(f"note: no written condition for bank {bank['name']}, the netlist's is given")
        if bank["disagree"]:
            print(f"note: bank {bank['name']} shares its enable with registers of other written conditions: "
                  + " ".join(bank["disagree"]))

    total = len(bits)
    enabled = sum(b["width"] for b in banks if b["load"] != TRUE)
    print(f"registers {len(registers)}, bits {total}, with an enable {enabled}, banks {sum(1 for b in banks if b['load'] != TRUE)}")


if __name__ == "__main__":
    main()
