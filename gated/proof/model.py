# runs inside yosys -y, with its settings in the environment
import json
import os
import sys

from pyosys import libyosys as ys

files = os.environ["PROOF_FILES"].split()
libs = os.environ["PROOF_LIBS"].split()
top = os.environ["PROOF_TOP"]
out = os.environ["PROOF_OUT"]
gate_cell = os.environ.get("PROOF_GATE_CELL", "sg13g2_slgcp_1")
os.makedirs(out, exist_ok=True)
sys.setrecursionlimit(100000)

FF_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def ident(name):
    return ys.IdString(name)


def port(cell, name):
    return cell.getPort(ident("\\" + name))


def param(cell, name):
    return cell.getParam(ident("\\" + name)).as_int()


def bits(sig):
    return list(sig.to_sigbit_vector())


def key(bit):
    if bit.wire:
        return (bit.wire.name.str(), bit.offset)
    return ("=", str(bit.data))


def label(bit):
    wire = bit.wire
    name = wire.name.str().lstrip("\\")
    if wire.width == 1:
        return name
    return "%s[%d]" % (name, bit.offset + wire.start_offset)


def one(bit):
    return ys.SigSpec(bit, 1)


def concat(parts):
    result = ys.SigSpec()
    for part in parts:
        result.append(part)
    return result


# read and flatten

design = ys.Design()
for lib in libs:
    ys.run_pass("read_liberty -lib " + lib, design)
ys.run_pass("read_slang --top %s %s" % (top, " ".join(files)), design)
ys.run_pass("hierarchy -top " + top, design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
module = design.top_module()

# aliases

parent = {}


def find(k):
    root = k
    while parent.get(root, root) != root:
        root = parent[root]
    while parent.get(k, k) != root:
        parent[k], k = root, parent[k]
    return root


def union(a, b):
    ra, rb = find(a), find(b)
    if ra != rb:
        parent[max(ra, rb)] = min(ra, rb)


for lhs, rhs in module.connections():
    for a, b in zip(bits(lhs), bits(rhs)):
        union(key(a), key(b))
for cell in list(module.cells_.values()):
    if cell.type.str() == "$buf":
        for a, b in zip(bits(port(cell, "A")), bits(port(cell, "Y"))):
            union(key(a), key(b))


def canon(bit):
    return find(key(bit))


inputs = {}
for wire in module.wires_.values():
    if wire.port_input:
        for bit in bits(ys.SigSpec(wire)):
            inputs[canon(bit)] = label(bit)

problems = []
counter = [0]


def fresh(prefix):
    counter[0] += 1
    return ident("$gp$%s$%d" % (prefix, counter[0]))


# clock gates

gates = {}
gate_by_gclk = {}
for cell in module.cells_.values():
    if cell.type.str() == "\\" + gate_cell:
        name = cell.name.str().lstrip("\\")
        if name.endswith(".u_cell"):
            name = name[: -len(".u_cell")]
        gclk = canon(bits(port(cell, "GCLK"))[0])
        gates[name] = {
            "cell": cell,
            "clk": canon(bits(port(cell, "CLK"))[0]),
            "gclk": gclk,
            "enable": module.Or(fresh("en"), port(cell, "GATE"), port(cell, "SCE")),
            "test_enable": inputs.get(canon(bits(port(cell, "SCE"))[0]), "logic"),
        }
        gate_by_gclk[gclk] = name


def chain(clock):
    names = []
    while clock in gate_by_gclk:
        name = gate_by_gclk[clock]
        if name in names:
            break
        names.append(name)
        clock = gates[name]["clk"]
    return clock, names


for name, gate in gates.items():
    root, outer = chain(gate["clk"])
    gate["root"] = inputs.get(root)
    gate["outer"] = outer
    if gate["root"] is None:
        problems.append("clock gate %s runs from logic, not from a clock input" % name)
    gate["effective"] = gate["enable"]
    for other in outer:
        gate["effective"] = module.And(fresh("en"), gate["effective"], gates[other]["enable"])

input_bits = {}
for wire in module.wires_.values():
    if wire.port_input:
        for bit in bits(ys.SigSpec(wire)):
            input_bits[label(bit)] = one(bit)

# gated registers onto the root clock, behind a hold mux on the enable

registers = []
latched = {}


def latched_enable(gate, clock):
    # the gate's latch closes at the rising edge, so a falling-edge register sees the enable of the cycle before
    if gate not in latched:
        state = module.addWire(fresh("latched"), 1)
        cell = module.addDff(fresh("latched"), input_bits[clock], gates[gate]["effective"], ys.SigSpec(state))
        latched[gate] = (cell, state, clock)
    return ys.SigSpec(latched[gate][1])


for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if kind in LATCH_TYPES:
        problems.append("latch %s is not modelled" % label(bits(port(cell, "Q"))[0]))
        continue
    if kind not in FF_TYPES:
        continue
    q = port(cell, "Q")
    if kind not in ("$dff", "$adff", "$aldff"):
        problems.append("register %s is a %s, which the model does not take" % (label(bits(q)[0]), kind))
        continue
    root, names = chain(canon(bits(port(cell, "CLK"))[0]))
    clock = inputs.get(root)
    entry = {
        "bits": [label(b) for b in bits(q)],
        "clock": clock,
        "edge": "pos" if param(cell, "CLK_POLARITY") else "neg",
        "reset": kind != "$dff",
        "gates": names,
    }
    module.rename(cell, ident("\\gp_ff_%d" % len(registers)))
    registers.append(entry)
    if clock is None:
        problems.append("register %s is clocked from logic" % entry["bits"][0])
        continue
    if not names:
        continue
    enable = gates[names[0]]["effective"]
    if entry["edge"] == "neg":
        enable = latched_enable(names[0], clock)
    cell.setPort(ident("\\D"), module.Mux(fresh("hold"), q, port(cell, "D"), enable))
    cell.setPort(ident("\\CLK"), input_bits[clock])

for gate, (cell, state, clock) in latched.items():
    module.rename(cell, ident("\\gp_ff_%d" % len(registers)))
    registers.append({"bits": [gate + ".latched"], "clock": clock, "edge": "pos", "reset": False, "gates": list(gates[gate]["outer"])})

# hold paths of release 1.3's kind, through muxes, ands and ors

drivers = {}
for cell in module.cells_.values():
    kind = cell.type.str()
    if kind in ("$mux", "$pmux", "$bwmux") or (kind in ("$and", "$or", "$logic_and", "$logic_or") and param(cell, "A_WIDTH") == param(cell, "Y_WIDTH") == param(cell, "B_WIDTH")):
        for offset, bit in enumerate(bits(port(cell, "Y"))):
            drivers[canon(bit)] = (cell, offset)
cell_bits = {}


def pins(cell):
    name = cell.name.str()
    if name not in cell_bits:
        cell_bits[name] = {p: bits(port(cell, p)) for p in ("A", "B", "S") if cell.hasPort(ident("\\" + p))}
    return cell_bits[name]


def conj(a, b):
    if isinstance(a, int):
        return b if a else 0
    if isinstance(b, int):
        return a if b else 0
    return module.And(fresh("hold"), a, b)


def disj(a, b):
    if isinstance(a, int):
        return 1 if a else b
    if isinstance(b, int):
        return 1 if b else a
    return module.Or(fresh("hold"), a, b)


def neg(a):
    if isinstance(a, int):
        return 1 - a
    return module.Not(fresh("hold"), a)


def hold_path(bit, target, memo):
    node = canon(bit)
    if node == target:
        return 1
    if node in memo:
        return memo[node]
    memo[node] = 0
    found = drivers.get(node)
    result = 0
    if found:
        cell, offset = found
        kind = cell.type.str()
        pin = pins(cell)
        if kind == "$mux":
            select = one(pin["S"][0])
            result = disj(conj(neg(select), hold_path(pin["A"][offset], target, memo)), conj(select, hold_path(pin["B"][offset], target, memo)))
        elif kind == "$bwmux":
            select = one(pin["S"][offset])
            result = disj(conj(neg(select), hold_path(pin["A"][offset], target, memo)), conj(select, hold_path(pin["B"][offset], target, memo)))
        elif kind == "$pmux":
            width = len(pin["A"])
            result = conj(neg(module.ReduceOr(fresh("hold"), port(cell, "S"))), hold_path(pin["A"][offset], target, memo))
            for case, select in enumerate(pin["S"]):
                result = disj(result, conj(one(select), hold_path(pin["B"][case * width + offset], target, memo)))
        elif kind in ("$and", "$logic_and"):
            result = disj(conj(hold_path(pin["A"][offset], target, memo), one(pin["B"][offset])), conj(hold_path(pin["B"][offset], target, memo), one(pin["A"][offset])))
        elif kind in ("$or", "$logic_or"):
            result = disj(conj(hold_path(pin["A"][offset], target, memo), neg(one(pin["B"][offset]))), conj(hold_path(pin["B"][offset], target, memo), neg(one(pin["A"][offset]))))
    memo[node] = result
    return result


holds = {}
for index, entry in enumerate(registers):
    cell = module.cell(ident("\\gp_ff_%d" % index))
    if cell is None:
        continue
    reset = None
    if cell.type.str() == "$adff":
        reset = one(bits(port(cell, "ARST"))[0]) if param(cell, "ARST_POLARITY") else neg(one(bits(port(cell, "ARST"))[0]))
    elif cell.type.str() == "$aldff":
        reset = one(bits(port(cell, "ALOAD"))[0]) if param(cell, "ALOAD_POLARITY") else neg(one(bits(port(cell, "ALOAD"))[0]))
    for bit, q, d in zip(entry["bits"], bits(port(cell, "Q")), bits(port(cell, "D"))):
        holds[bit] = (hold_path(d, canon(q), {}), reset)

# memory macros, whose clock pins move to the root clock with their enables compared

clock_roots = {r["clock"] for r in registers if r["clock"]} | {g["root"] for g in gates.values() if g["root"]}
boxes = []
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if not kind.startswith("\\") or kind == "\\" + gate_cell or design.module(cell.type) is None:
        continue
    name = cell.name.str().lstrip("\\")
    box = {"cell": cell, "name": name, "inputs": [], "outputs": [], "clocks": []}
    connections = cell.connections()
    for pin in sorted(connections, key=lambda p: p.str()):
        sig = connections[pin]
        pin_name = "%s.%s" % (name, pin.str().lstrip("\\"))
        if cell.output(pin):
            box["outputs"].append((pin_name, sig))
            continue
        for offset, bit in enumerate(bits(sig)):
            bit_name = pin_name if sig.size() == 1 else "%s[%d]" % (pin_name, offset)
            root, names = chain(canon(bit))
            if root in gate_by_gclk or inputs.get(root) not in clock_roots:
                box["inputs"].append((bit_name, one(bit)))
                continue
            clock = inputs[root]
            enable = gates[names[0]]["effective"] if names else ys.SigSpec(ys.State.S1, 1)
            box["clocks"].append((bit_name, clock, names, enable))
    boxes.append(box)

# a gated clock may reach nothing but registers, macro clock pins and further gates

gated_names = set(gate_by_gclk)
for cell in module.cells_.values():
    kind = cell.type.str()
    if kind in ("$buf", "\\" + gate_cell) or (kind.startswith("\\") and design.module(cell.type) is not None) or cell.name.str().startswith("\\gp_ff_"):
        continue
    connections = cell.connections()
    for pin in connections:
        if cell.input(pin) and any(canon(b) in gated_names for b in bits(connections[pin])):
            problems.append("gated clock reaches logic at %s" % cell.name.str())
for wire in module.wires_.values():
    if wire.port_output and any(canon(b) in gated_names for b in bits(ys.SigSpec(wire))):
        problems.append("gated clock reaches output %s" % wire.name.str())

for gate in gates.values():
    module.remove(gate["cell"])

# resets as logic, enables as muxes, the rom as logic

ys.run_pass("async2sync", design)
ys.run_pass("dffunmap", design)
ys.run_pass("memory_collect", design)
ys.run_pass("memory_map", design)

# cut every register and macro into inputs and compare points

model = {"registers": [], "gates": {}, "inputs": {}, "outputs": {}, "problems": problems}


def add_input(name, sig, labels):
    wire = module.addWire(ident("\\" + name), sig.size())
    wire.port_input = True
    module.connect(sig, ys.SigSpec(wire))
    model["inputs"][name] = labels


# each compare point passes an and with an input that the prover ties to 1, since the aiger map names no constant output
one_wire = module.addWire(ident("\\gp_one"), 1)
one_wire.port_input = True
model["inputs"]["gp_one"] = ["gp_one"]


def add_output(name, sig, labels):
    wire = module.addWire(ident("\\" + name), sig.size())
    wire.port_output = True
    module.connect(ys.SigSpec(wire), module.And(fresh("point"), sig, ys.SigSpec(bits(ys.SigSpec(one_wire))[0], sig.size())))
    model["outputs"][name] = labels


cells = {c.name.str(): c for c in module.cells_.values()}
for index, entry in enumerate(registers):
    cell = cells.get("\\gp_ff_%d" % index)
    if cell is None or cell.type.str() != "$dff":
        problems.append("register %s was lost in the model" % entry["bits"][0])
        continue
    q, d = port(cell, "Q"), port(cell, "D")
    module.remove(cell)
    add_input("gp_q_%d" % index, q, ["q:" + b for b in entry["bits"]])
    add_output("gp_n_%d" % index, d, ["n:" + b for b in entry["bits"]])
    model["registers"].append(entry)
left = [c.name.str() for c in module.cells_.values() if c.type.str() in FF_TYPES or c.type.str() in LATCH_TYPES]
for name in left:
    problems.append("register %s was not cut" % name)

for index, box in enumerate(boxes):
    cell = box["cell"]
    for pin, (name, sig) in enumerate(box["outputs"]):
        labels = ["box:" + name if sig.size() == 1 else "box:%s[%d]" % (name, i) for i in range(sig.size())]
        add_input("gp_bo_%d_%d" % (index, pin), sig, labels)
    for pin, (name, sig) in enumerate(box["inputs"]):
        add_output("gp_bi_%d_%d" % (index, pin), sig, ["pin:" + name])
    for pin, (name, clock, names, enable) in enumerate(box["clocks"]):
        add_output("gp_bc_%d_%d" % (index, pin), enable, ["clock:%s@%s" % (name, clock)])
    module.remove(cell)
model["boxes"] = sorted(b["name"] for b in boxes)

for index, entry in enumerate(model["registers"]):
    hold = [holds[b][0] for b in entry["bits"]]
    add_output("gp_h_%d" % index, concat([ys.SigSpec(ys.State.S1 if h else ys.State.S0, 1) if isinstance(h, int) else h for h in hold]), ["hold:" + b for b in entry["bits"]])
    reset = holds[entry["bits"][0]][1]
    if reset is not None:
        add_output("gp_r_%d" % index, reset if not isinstance(reset, int) else ys.SigSpec(ys.State.S1 if reset else ys.State.S0, 1), ["reset:" + entry["bits"][0]])

for index, (name, gate) in enumerate(sorted(gates.items())):
    add_output("gp_ge_%d" % index, gate["effective"], ["effective:" + name])
    add_output("gp_go_%d" % index, gate["enable"], ["enable:" + name])
    record = {"root": gate["root"], "outer": gate["outer"], "test_enable": gate["test_enable"], "reset": None}
    # the domain reset is the rst_n of the nearest enclosing instance that has one
    scope = name
    while "." in scope:
        scope = scope.rsplit(".", 1)[0]
        reset = module.wire(ident("\\%s.rst_n" % scope))
        if reset is not None and reset.width == 1:
            add_output("gp_gr_%d" % index, ys.SigSpec(reset), ["domain:" + name])
            record["reset"] = "%s.rst_n" % scope
            break
    model["gates"][name] = record

for index, wire in enumerate(list(module.wires_.values())):
    name = wire.name.str().lstrip("\\")
    if name.startswith("gp_"):
        continue
    if wire.port_input:
        model["inputs"][name] = [label(b) for b in bits(ys.SigSpec(wire))]
    if wire.port_output:
        wire.port_output = False
        add_output("gp_out_%d" % index, ys.SigSpec(wire), ["out:" + label(b) for b in bits(ys.SigSpec(wire))])
module.fixup_ports()

# bit-level logic for the prover

ys.run_pass("setundef -undriven -zero", design)
ys.run_pass("techmap", design)
ys.run_pass("setundef -zero", design)
ys.run_pass("aigmap", design)
ys.run_pass("opt_clean", design)
ys.run_pass("stat", design)
ys.run_pass("write_aiger -ascii -map %s/model.map %s/model.aag" % (out, out), design)

with open(os.path.join(out, "model.json"), "w") as handle:
    json.dump(model, handle, indent=1, sort_keys=True)
print("model: %d registers, %d gates, %d macros, %d problems" % (len(model["registers"]), len(gates), len(boxes), len(problems)))
for problem in problems:
    print("model problem: " + problem)
