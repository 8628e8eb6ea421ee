# runs inside yosys -y: reads MODEL_FILES with top MODEL_TOP, flattens it, puts every register behind a
# sg13g2_slgcp_1 onto the gate's clock with a hold mux on GATE | SCE, and writes MODEL_OUT
import os
from pyosys import libyosys as ys

files = os.environ["MODEL_FILES"].split()
top = os.environ["MODEL_TOP"]
out = os.environ["MODEL_OUT"]

design = ys.Design()
ys.run_pass("read_slang %s --top %s %s" % (os.environ.get("MODEL_DEFINES", ""), top, " ".join(files)), design)
ys.run_pass("hierarchy -top " + top, design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)

ys.run_pass("opt_clean", design)
module = design.top_module()

def key(sig):
    bit = list(sig.to_sigbit_vector())[0]
    return (bit.wire.name.str(), bit.offset) if bit.wire else ("=", str(bit.data))

alias = {}

def find(k):
    while alias.get(k, k) != k:
        k = alias[k]
    return k

for lhs, rhs in module.connections():
    for a, b in zip(lhs.to_sigbit_vector(), rhs.to_sigbit_vector()):
        ka, kb = find(key(ys.SigSpec(a, 1))), find(key(ys.SigSpec(b, 1)))
        if ka != kb:
            alias[max(ka, kb)] = min(ka, kb)

def net(sig):
    return find(key(sig))

def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))

gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\sg13g2_slgcp_1":
        gates[net(port(cell, "GCLK"))] = cell

moved = 0
for cell in list(module.cells_.values()):
    if not cell.type.str().startswith("$") or not cell.hasPort(ys.IdString("\\CLK")):
        continue
    clock = net(port(cell, "CLK"))
    if clock not in gates:
        continue
    gate = gates[clock]
    if net(port(gate, "CLK")) in gates:
        raise SystemExit("cascaded gate in front of " + cell.name.str())
    enable = module.Or(ys.IdString("$ungate_en_%d" % moved), port(gate, "GATE"), port(gate, "SCE"))
    held = module.addWire(ys.IdString("$ungate_d_%d" % moved), port(cell, "D").size())
    module.addMux(ys.IdString("$ungate_mux_%d" % moved), port(cell, "Q"), port(cell, "D"), enable, ys.SigSpec(held))
    cell.setPort(ys.IdString("\\D"), ys.SigSpec(held))
    cell.setPort(ys.IdString("\\CLK"), port(gate, "CLK"))
    moved += 1

for cell in gates.values():
    module.remove(cell)

# the matrix macro is cut: its read word is free in every cycle
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\RM_IHPSG13_1P_64x64_c2_bm_bist":
        dout = port(cell, "A_DOUT")
        name = cell.name.str()
        module.remove(cell)
        module.connect(dout, module.Anyseq(ys.IdString("$cut_dout"), dout.size()))
        print("cut: " + name)
print("ungate: %d registers moved behind %d gates" % (moved, len(gates)))

left = [c.name.str() for c in module.cells_.values() if c.hasPort(ys.IdString("\\CLK"))
        and net(port(c, "CLK")) != net(ys.SigSpec(module.wire(ys.IdString("\\clk"))))]
print("registers off the clock: %d %s" % (len(left), " ".join(left[:8])))

ys.run_pass("delete =RM_IHPSG13_1P_64x64_c2_bm_bist =sg13g2_slgcp_1", design)
ys.run_pass("write_rtlil " + out, design)
