#!/usr/bin/env python3
"""usage: loading.py INVENTORY_JSON RTL_LOG MEASURED_LOG OUT_JSON"""

import json
import re
import sys


def fail(message):
    sys.exit(f"loading: {message}")


def read_log(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    results = [line for line in lines if re.match(r"^BENCH (PASS|FAIL|ERROR)", line)]
    if results != ["BENCH PASS"]:
        fail(f"{path}: the bench did not pass alone: {results[:3]}")
    figures = [line for line in lines if line.startswith("FIGURE ")]
    if not figures:
        fail(f"{path}: no FIGURE line")
    return lines, figures


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    inventory_path, rtl_path, measured_path, out_path = sys.argv[1:]
    try:
        with open(inventory_path) as handle:
            inventory = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {inventory_path}: {error}")

    # the measured netlist must behave as the RTL on the bench
    _, rtl_figures = read_log(rtl_path)
    lines, measured_figures = read_log(measured_path)
    if rtl_figures != measured_figures:
        fail(f"figures differ: RTL {rtl_figures}, measured netlist {measured_figures}")

    cycles = {}
    clocks = {}
    loads = {}
    last_edge = None
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "MEASURE":
            continue
        try:
            if fields[1] == "cycles":
                cycles[fields[2]] = int(fields[3])
            elif fields[1] == "clock":
                clocks[int(fields[2])] = int(fields[3])
            elif fields[1] == "load":
                loads[int(fields[2])] = (int(fields[3]), int(fields[4]), int(fields[5]))
            elif fields[1] == "last_edge_ns":
                last_edge = float(fields[2])
            else:
                fail(f"{measured_path}: unknown line {line}")
        except (IndexError, ValueError):
            fail(f"{measured_path}: cannot read {line}")

    domains = {d["clock"]: d for d in inventory["domains"]}
    for domain in inventory["domains"]:
        if domain["index"] not in clocks:
            fail(f"{measured_path}: no edge count of {domain['clock']}")
        if cycles.get(domain["root"], 0) <= 0:
            fail(f"{measured_path}: no cycles of {domain['root']}")
    if "clk_core" not in cycles or last_edge is None:
        fail(f"{measured_path}: no clk_core count")

    banks = []
    for bank in inventory["banks"]:
        if bank["id"] not in loads:
            fail(f"{measured_path}: no load count of bank {bank['name']}")
        domain = domains[bank["clock"]]
        edges = clocks[domain["index"]]
        root = cycles[domain["root"]]
        count, changes, unknown = loads[bank["id"]]
        if unknown:
            fail(f"bank {bank['name']}: its load condition is unknown at {unknown} edges out of reset")
        if changes:
            fail(f"bank {bank['name']} changed at {changes} edges where its load condition was false")
        if bank["edge"] == "posedge" and count > edges:
            fail(f"bank {bank['name']} loads {count} times on {edges} edges of its clock")
        if bank["every_cycle"] and bank["edge"] == "posedge" and count != edges:
            fail(f"bank {bank['name']} loads every cycle, but {count} of {edges}")
        banks.append({"id": bank["id"], "loads": count, "clock_edges": edges, "root_cycles": root,
                      "loading": count / root, "open": edges / root})

    result = {
        "cycles": cycles,
        "window_ns": last_edge,
        "figures": measured_figures,
        "gates": {d["gate"]: clocks[d["index"]] / cycles[d["root"]] for d in inventory["domains"] if d["gate"]},
        "banks": banks,
    }
    with open(out_path, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"workload: {cycles['clk_core']} clk_core cycles, {cycles.get('pclk', 0)} pclk cycles, "
          f"last clk_core edge at {last_edge:.0f} ns; " +
          ", ".join(f"{gate.split('.')[0]} open {100 * value:.2f}%" for gate, value in sorted(result["gates"].items())))


if __name__ == "__main__":
    main()
