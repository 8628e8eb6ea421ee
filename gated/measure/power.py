#!/usr/bin/env python3
"""usage: power.py INSTANCES_TSV LAYOUT_DEF OUT_CSV OUT_JSON REPORT_JSON|- LIBERTY..."""

import csv
import json
import sys
from collections import defaultdict

import liberty
import netlist

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock", "register", "logic", "macro"]


def fail(message):
    sys.exit(f"power: {message}")


def read_table(path):
    rows = {}
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header is {' '.join(header)}, not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power that is no number")
            if min(values) < 0 or abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: the parts do not add up to the total")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} repeats")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def unit_of(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    if name.startswith("spare_"):
        return "spare"
    return None


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    table_path, def_path, csv_path, json_path, report_path = sys.argv[1:6]
    cells = {}
    for path in sys.argv[6:]:
        cells.update(liberty.read(path))
    rows = read_table(table_path)
    components, nets = netlist.read_def(def_path)

    missing = [name for name in components if name not in rows]
    unknown = [name for name in rows if name not in components]
    if unknown:
        fail(f"{len(unknown)} instances of the table are not in {def_path}, such as {unknown[0]}")
    if missing:
        fail(f"{len(missing)} instances of {def_path} have no power, such as {missing[0]}")
    for name, (cell, _) in rows.items():
        if components[name] != cell:
            fail(f"{name} is {cell} in the table and {components[name]} in the layout")

    # what each output pin drives
    loads = defaultdict(list)
    clock_drivers = set()
    port_loads = set()
    for use, pins in nets.values():
        drivers = []
        sinks = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            cell = cells.get(components.get(instance, ""))
            if cell is not None and pin in cell.outputs():
                drivers.append(instance)
            else:
                sinks.append(instance)
        for driver in drivers:
            loads[driver].extend(sinks)
            if use == "CLOCK":
                clock_drivers.add(driver)
            if any(instance == "PIN" for instance, _ in pins):
                port_loads.add(driver)

    def group_of(name):
        cell_name = components[name]
        cell = cells.get(cell_name)
        if cell is None or not cell_name.startswith("sg13g2_"):
            return "macro"
        if cell.clock_gate or name in clock_drivers:
            return "clock"
        if cell.sequential:
            return "register"
        return "logic"

    # an instance without a unit in its name takes the units of what it drives
    shares = {}

    def share(name):
        if name in shares:
            return shares[name]
        unit = unit_of(name)
        if unit:
            shares[name] = {unit: 1.0}
            return shares[name]
        shares[name] = {}
        total = defaultdict(float)
        targets = [s for s in loads.get(name, []) if cells.get(components[s]) is None or cells[components[s]].pins]
        count = len(targets) + (1 if name in port_loads else 0)
        for target in targets:
            for unit, weight in share(target).items():
                total[unit] += weight / count
        if name in port_loads:
            total["ports"] += 1.0 / count
        shares[name] = dict(total) if total else {"unattributed": 1.0}
        return shares[name]

    sys.setrecursionlimit(100000)
    power = defaultdict(lambda: defaultdict(float))
    attributed = defaultdict(float)
    groups = defaultdict(float)
    for name, (cell, values) in rows.items():
        group = group_of(name)
        groups[group] += values[3]
        for unit, weight in share(name).items():
            power[unit][group] += values[3] * weight
            if not unit_of(name):
                attributed[unit] += values[3] * weight

    total = sum(groups.values())
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["unit"] + [f"{g}_mw" for g in GROUPS] + ["total_mw", "by_fanout_mw", "share_pct"])
        for unit in sorted(power, key=lambda u: -sum(power[u].values())):
            unit_total = sum(power[unit].values())
            writer.writerow([unit] + [f"{power[unit][g] * 1e3:.4f}" for g in GROUPS]
                            + [f"{unit_total * 1e3:.4f}", f"{attributed[unit] * 1e3:.4f}",
                               f"{100 * unit_total / total:.2f}"])
        writer.writerow(["total"] + [f"{groups[g] * 1e3:.4f}" for g in GROUPS]
                        + [f"{total * 1e3:.4f}", f"{sum(attributed.values()) * 1e3:.4f}", "100.00"])

    result = {
        "table": table_path,
        "total_mw": total * 1e3,
        "groups_mw": {g: groups[g] * 1e3 for g in GROUPS},
        "units_mw": {u: {g: v * 1e3 for g, v in power[u].items()} for u in power},
        "instances_w": {name: values[3] for name, (_, values) in rows.items()},
        "internal_w": {name: values[0] for name, (_, values) in rows.items()},
        "cells": {name: cell for name, (cell, _) in rows.items()},
    }
    with open(json_path, "w") as handle:
        json.dump(result, handle)
    print(f"power {total * 1e3:.3f} mW: " + ", ".join(f"{g} {groups[g] * 1e3:.3f}" for g in GROUPS))

    # the sign-off's own group figures, for comparison
    if report_path != "-":
        with open(report_path) as handle:
            figures = json.load(handle).get("figures", {})
        names = {"clock": "clock_power_mw", "register": "sequential_power_mw",
                 "logic": "combinational_power_mw", "macro": "macro_power_mw"}
        line = []
        for group, figure in names.items():
            if figure not in figures:
                fail(f"{report_path} has no {figure}")
            line.append(f"{figure} {figures[figure]:.3f}")
            if abs(figures[figure] - groups[group] * 1e3) > 0.01 * max(figures[figure], 0.01):
                print(f"note: the {group} group is {groups[group] * 1e3:.3f} mW here and {figures[figure]:.3f} mW in the sign-off")
        print("sign-off: " + ", ".join(line))


if __name__ == "__main__":
    main()
