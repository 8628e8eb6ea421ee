#!/usr/bin/env python3
"""usage: hold_area.py INVENTORY_JSON NETLIST_V OUT_JSON LIBERTY..."""

import json
import sys
from collections import defaultdict

import liberty
import netlist

TOP = "tenino_dpd"
DEPTH = 12
HOLD_MUX = "sg13g2_mux2_1"


def fail(message):
    sys.exit(f"hold_area: {message}")


def candidates(bit, element_low):
    register, index, wire, wire_index = bit["register"], bit["bit"], bit["wire"], bit["wire_index"]
    names = [f"{register}[{index}]", f"{wire}[{wire_index}]"]
    if index == 0:
        names += [register, wire]
    element = register[len(wire):].split(".")[0] if register.startswith(wire + "[") else ""
    if element:
        low = element_low[wire + element]
        names.append(f"{wire}{element}[{wire_index - low}]")
    return names


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    inventory_path, netlist_path, out_path = sys.argv[1:4]
    cells = {}
    for path in sys.argv[4:]:
        cells.update(liberty.read(path))
    with open(inventory_path) as handle:
        inventory = json.load(handle)
    instances, ports = netlist.read_verilog(netlist_path, TOP)

    unknown = sorted({i.cell for i in instances.values() if i.cell not in cells})
    if unknown:
        fail(f"cells without Liberty: {' '.join(unknown)}")

    # connectivity
    driver = {}
    sinks = defaultdict(list)
    for instance in instances.values():
        outputs = set(cells[instance.cell].outputs())
        for pin, nets in instance.pins.items():
            for net in nets:
                if pin in outputs:
                    driver[net] = instance
                else:
                    sinks[net].append((instance, pin))

    def combinational(instance):
        cell = cells[instance.cell]
        return not cell.sequential and not cell.clock_gate and bool(cell.outputs()) and instance.cell.startswith("sg13g2_")

    # registers of the netlist against the inventory's bits
    flops = {}
    for instance in instances.values():
        if cells[instance.cell].sequential:
            flops[instance.name.split("$_", 1)[0]] = instance
    element_low = {}
    for bit in inventory["bits"]:
        register, wire = bit["register"], bit["wire"]
        if register.startswith(wire + "["):
            key = wire + register[len(wire):].split(".")[0]
            element_low[key] = min(element_low.get(key, bit["wire_index"]), bit["wire_index"])
    matched = {}
    missing = []
    for number, bit in enumerate(inventory["bits"]):
        found = [name for name in candidates(bit, element_low) if name in flops]
        if not found:
            missing.append(f"{bit['register']}[{bit['bit']}]")
            continue
        matched[number] = flops[found[0]]
    used = {id(instance) for instance in matched.values()}
    extra = sorted(name for name, instance in flops.items() if id(instance) not in used)
    if len(used) != len(matched):
        fail("two register bits match one flip-flop")

    banks = {bank["id"]: bank for bank in inventory["banks"]}
    hold_area = defaultdict(float)
    hold_cells = defaultdict(list)
    capped = defaultdict(int)
    mux_area = cells[HOLD_MUX].area

    flops_of = defaultdict(list)
    flop_cells = defaultdict(list)
    for number, flop in matched.items():
        bit = inventory["bits"][number]
        flops_of[bit["bank"]].append(flop.name)
        flop_cells[bit["bank"]].append(flop.cell)
        if banks[bit["bank"]]["every_cycle"]:
            continue
        q_net = flop.pins["Q"][0]
        d_net = flop.pins["D"][0]

        # cells in front of D whose output depends on this flop's own Q
        reaches = {}

        def reaches_q(net, depth):
            if net == q_net:
                return True
            if net in reaches:
                return reaches[net]
            reaches[net] = False
            source = driver.get(net)
            if source is None or depth >= DEPTH or not combinational(source):
                return False
            outputs = set(cells[source.cell].outputs())
            result = False
            for pin, nets in source.pins.items():
                if pin in outputs:
                    continue
                for input_net in nets:
                    if reaches_q(input_net, depth + 1):
                        result = True
            reaches[net] = result
            return result

        reaches_q(d_net, 0)
        loop = {driver[net].name: driver[net] for net, value in reaches.items() if value and net in driver}

        # keep only the cells whose every load is another loop cell or this flip-flop's D
        changed = True
        while changed:
            changed = False
            for name in list(loop):
                instance = loop[name]
                for pin in cells[instance.cell].outputs():
                    for net in instance.pins.get(pin, []):
                        if net in ports:
                            del loop[name]
                            changed = True
                            break
                        for sink, sink_pin in sinks[net]:
                            if sink.name in loop or (sink is flop and sink_pin == "D"):
                                continue
                            del loop[name]
                            changed = True
                            break
                        if name not in loop:
                            break
                    if name not in loop:
                        break

        area = sum(cells[i.cell].area for i in loop.values())
        # where the data itself goes through Q (counters, accumulators, state machines), the loop holds data logic too,
        # so such a bit is given at most one hold mux
        if bit["feedback"] and area > mux_area:
            area = mux_area
            capped[bit["bank"]] += 1
        hold_area[bit["bank"]] += area
        hold_cells[bit["bank"]].extend(sorted(loop))

    # register area by unit
    units = defaultdict(lambda: {"bits": 0, "area": 0.0})
    for number, flop in matched.items():
        unit = inventory["bits"][number]["register"].split(".")[0]
        units[unit]["bits"] += 1
        units[unit]["area"] += cells[flop.cell].area

    total = sum(cells[i.cell].area for i in instances.values())
    macros = sum(cells[i.cell].area for i in instances.values() if not i.cell.startswith("sg13g2_"))
    result = {
        "netlist": netlist_path,
        "cell_area": total,
        "macro_area": macros,
        "standard_cell_area": total - macros,
        "register_area": sum(u["area"] for u in units.values()),
        "register_bits": len(matched),
        "units": units,
        "banks": {str(k): {"hold_area": hold_area[k], "hold_cells": hold_cells[k], "capped_bits": capped[k],
                           "flops": flops_of[k], "flop_cells": flop_cells[k]}
                  for k in banks},
        "unmatched_bits": missing,
        "unmatched_flops": extra,
        "areas": {name: cells[name].area for name in ("sg13g2_slgcp_1", "sg13g2_buf_8", HOLD_MUX)},
    }
    with open(out_path, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"cell area {total:.1f} um2 ({total - macros:.1f} um2 standard cells), "
          f"registers {len(matched)} bits {result['register_area']:.1f} um2, "
          f"hold logic {sum(hold_area.values()):.1f} um2")
    if missing or extra:
        print(f"note: {len(missing)} register bits without a flip-flop, {len(extra)} flip-flops without a register bit")
        for name in (missing + extra)[:10]:
            print(f"  {name}")


if __name__ == "__main__":
    main()
