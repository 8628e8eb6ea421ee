#!/usr/bin/env python3
"""usage: estimate.py DESIGN_JSON INVENTORY_JSON HOLD_JSON LOADING_JSON POWER_JSON|- REPORT_JSON|- OUT_DIR TYP_LIBERTY"""

import csv
import json
import os
import statistics
import sys
from collections import defaultdict

import liberty

MIN_WIDTH = 8
MAX_LOADING = 0.5
GATE = "sg13g2_slgcp_1"
BUFFER = "sg13g2_buf_8"
IDLE_LOADING = 0.01
CLOCK_SLEW_NS = 0.1
VOLTAGE = 1.2
DRIVE_UNIT = "u_drive"


def fail(message):
    sys.exit(f"estimate: {message}")


def load(path):
    if path == "-" or not os.path.exists(path):
        return None
    with open(path) as handle:
        return json.load(handle)


def verdict(bank, loading):
    if bank["every_cycle"]:
        if bank["unit"] == DRIVE_UNIT:
            return False, "drive path pipeline, loads every cycle"
        return False, "loads every cycle"
    if bank["width"] < MIN_WIDTH:
        return False, f"{bank['width']} bits, fewer than {MIN_WIDTH}"
    if loading >= MAX_LOADING:
        return False, f"loads in {100 * loading:.1f}% of cycles, not under half"
    return True, f"{bank['width']} bits, loads in {100 * loading:.2f}% of cycles"


def main():
    if len(sys.argv) != 9:
        sys.exit(__doc__)
    design_path, inventory_path, hold_path, loading_path, power_path, report_path, out_dir, typ_path = sys.argv[1:]
    design = load(design_path)
    inventory = load(inventory_path)
    hold = load(hold_path)
    loading = load(loading_path)
    if not (design and inventory and hold and loading):
        fail("the inventory, hold areas and loading counts are all needed")
    power = load(power_path)
    report = load(report_path)
    cells = liberty.read(typ_path)

    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    frequency = {port: 1e9 / period for port, period in periods.items()}
    measured = {b["id"]: b for b in loading["banks"]}
    areas = hold["areas"]
    gate_area = areas[GATE] + areas[BUFFER]

    # energy a cycle of an idle register's clock pin, and of a closed clock gate
    energy_source = "Liberty, typical corner"
    register_ceiling = {}
    register_energy = {name: liberty.pin_energy(cell.pins[cell.clock_pins()[0]], CLOCK_SLEW_NS)
                       for name, cell in cells.items() if cell.sequential and cell.clock_pins()}
    gate_energy = liberty.pin_energy(cells[GATE].pins["CLK"], CLOCK_SLEW_NS)
    if power:
        samples = defaultdict(list)
        for bank in inventory["banks"]:
            entry = measured[bank["id"]]
            if bank["every_cycle"] or entry["loading"] >= IDLE_LOADING * entry["open"] or entry["open"] < 0.05:
                continue
            rate = frequency[bank["root"]] * entry["open"]
            for flop in hold["banks"][str(bank["id"])]["flops"]:
                if flop in power["internal_w"]:
                    samples[power["cells"][flop]].append(power["internal_w"][flop] / rate)
        if not samples:
            fail("no idle register in the sign-off table")
        register_energy.update({cell: statistics.median(values) * 1e12 for cell, values in samples.items()})
        register_ceiling = {cell: statistics.quantiles(values, n=20)[-1] * 1e12 if len(values) > 1 else values[0] * 1e12
                            for cell, values in samples.items()}
        gates = [(gate, value) for gate, value in loading["gates"].items() if gate in power["instances_w"]]
        closed = min(gates, key=lambda item: item[1]) if gates else None
        if closed:
            root = [d["root"] for d in inventory["domains"] if d["gate"] == closed[0]][0]
            gate_energy = power["instances_w"][closed[0]] / frequency[root] * 1e12
        energy_source = f"the sign-off's idle registers and closed gate {closed[0] if closed else ''}"

    clock_capacitance = {name: cell.pins[cell.clock_pins()[0]].capacitance
                         for name, cell in cells.items() if cell.sequential and cell.clock_pins()}
    buffer_cell = cells[BUFFER]
    buffer_input = buffer_cell.pins["A"].capacitance

    rows = []
    used_cells = set()
    totals = defaultdict(float)
    missing_hold_cells = 0
    for bank in inventory["banks"]:
        entry = measured[bank["id"]]
        held = hold["banks"][str(bank["id"])]
        qualifies, reason = verdict(bank, entry["loading"])
        row = {
            "bank": bank, "loading": entry["loading"], "open": entry["open"], "hold_area": held["hold_area"],
            "qualifies": qualifies, "reason": reason, "area_saved": 0.0, "power_saved_mw": None,
        }
        if qualifies:
            f = frequency[bank["root"]]
            idle = entry["open"] - entry["loading"]
            flop_cells = [power["cells"].get(flop, cell) if power else cell
                          for flop, cell in zip(held["flops"], held["flop_cells"])]
            used_cells.update(flop_cells)
            if power:
                # a register's own internal power stands for its clock pin, capped where data toggles add to it
                pins = 0.0
                for flop, cell in zip(held["flops"], flop_cells):
                    ceiling = register_ceiling.get(cell, register_energy[cell]) * 1e-12 * f * entry["open"]
                    pins += min(power["internal_w"].get(flop, ceiling), ceiling) * idle / entry["open"]
            else:
                pins = sum(register_energy[c] for c in flop_cells) * 1e-12 * f * idle
            wires = sum(clock_capacitance[c] for c in flop_cells) * 1e-12 * VOLTAGE ** 2 * f * idle
            hold_power = 0.0
            if power:
                for cell_name in held["hold_cells"]:
                    if cell_name in power["instances_w"]:
                        hold_power += power["instances_w"][cell_name]
                    else:
                        missing_hold_cells += 1
            load_pf = sum(clock_capacitance[c] for c in flop_cells)
            buffer_energy = liberty.pin_energy(buffer_cell.pins["X"], CLOCK_SLEW_NS, load_pf) + buffer_input * VOLTAGE ** 2
            cost = gate_energy * 1e-12 * f * entry["open"] + buffer_energy * 1e-12 * f * entry["loading"]
            saved = pins + wires + hold_power - cost
            row["area_saved"] = held["hold_area"] - gate_area
            row["power_saved_mw"] = saved * 1e3
            for key, value in (("hold_area", held["hold_area"]), ("gate_area", gate_area),
                               ("pins_mw", pins * 1e3), ("wires_mw", wires * 1e3), ("hold_mw", hold_power * 1e3),
                               ("cost_mw", cost * 1e3), ("bits", bank["width"]), ("gates", 1)):
                totals[key] += value
        rows.append(row)

    os.makedirs(out_dir, exist_ok=True)
    rows.sort(key=lambda r: (-r["bank"]["width"], r["bank"]["name"]))
    with open(os.path.join(out_dir, "banks.csv"), "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["unit", "domain", "bank", "registers", "width", "enable", "hold_area_um2",
                         "loading_fraction", "gate_open_fraction", "qualifies", "reason",
                         "area_recovered_um2", "power_recovered_mw"])
        for row in rows:
            bank = row["bank"]
            domain = bank["root"] + (f" via {bank['gate']}" if bank["gate"] else "")
            writer.writerow([
                bank["unit"], domain, bank["name"], " ".join(bank["registers"]), bank["width"], bank["description"],
                f"{row['hold_area']:.1f}", f"{row['loading']:.6f}", f"{row['open']:.6f}",
                "yes" if row["qualifies"] else "no", row["reason"],
                f"{row['area_saved']:.1f}" if row["qualifies"] else "",
                f"{row['power_saved_mw']:.4f}" if row["power_saved_mw"] is not None else ""])

    # registers by unit
    units = defaultdict(lambda: defaultdict(float))
    for bank in inventory["banks"]:
        unit = units[bank["unit"]]
        unit["banks"] += 0 if bank["every_cycle"] else 1
        unit["enabled_bits"] += 0 if bank["every_cycle"] else bank["width"]
        unit["every_cycle_bits"] += bank["width"] if bank["every_cycle"] else 0
        unit["hold_area"] += hold["banks"][str(bank["id"])]["hold_area"]
    for row in rows:
        if row["qualifies"]:
            units[row["bank"]["unit"]]["gated_bits"] += row["bank"]["width"]
    with open(os.path.join(out_dir, "registers_by_unit.csv"), "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["unit", "register_bits", "register_area_um2", "bits_with_enable", "bits_every_cycle",
                         "banks", "hold_area_um2", "bits_that_qualify"])
        for name in sorted(hold["units"]):
            unit = units[name]
            writer.writerow([name, hold["units"][name]["bits"], f"{hold['units'][name]['area']:.1f}",
                             int(unit["enabled_bits"]), int(unit["every_cycle_bits"]), int(unit["banks"]),
                             f"{unit['hold_area']:.1f}", int(unit["gated_bits"])])
        writer.writerow(["total", hold["register_bits"], f"{hold['register_area']:.1f}",
                         sum(int(u["enabled_bits"]) for u in units.values()),
                         sum(int(u["every_cycle_bits"]) for u in units.values()),
                         sum(int(u["banks"]) for u in units.values()),
                         f"{sum(u['hold_area'] for u in units.values()):.1f}", int(totals["bits"])])

    # estimate
    baseline_power = None
    power_basis = ""
    if report and "power_mw" in report.get("figures", {}):
        baseline_power = report["figures"]["power_mw"]
        power_basis = "the sign-off's power_mw"
    elif power:
        baseline_power = power["total_mw"]
        power_basis = "the sum of the sign-off table"
    area_saved = totals["hold_area"] - totals["gate_area"]
    power_saved = totals["pins_mw"] + totals["wires_mw"] + totals["hold_mw"] - totals["cost_mw"]
    cycles = loading["cycles"]
    lines = [
        f"baseline netlist {hold['netlist']}",
        f"cell area {hold['cell_area']:.1f} um2, of which standard cells {hold['standard_cell_area']:.1f} um2 "
        f"and macros {hold['macro_area']:.1f} um2",
        f"registers {hold['register_bits']} bits, {hold['register_area']:.1f} um2",
        f"workload {cycles['clk_core']} clk_core cycles and {cycles.get('pclk', 0)} pclk cycles "
        f"(last clk_core edge at {loading['window_ns']:.0f} ns)",
        "gates open: " + ", ".join(f"{g} {100 * v:.2f}%" for g, v in sorted(loading["gates"].items())),
        "",
        f"rule: at least {MIN_WIDTH} bits and loads in under {100 * MAX_LOADING:.0f}% of its root clock's cycles; "
        f"the drive pipeline stays ungated",
        f"qualifying banks {int(totals['gates'])}, {int(totals['bits'])} bits",
        f"allowance a gate: {GATE} {areas[GATE]:.2f} um2 and one {BUFFER} {areas[BUFFER]:.2f} um2",
        "",
        f"area: hold logic {totals['hold_area']:.1f} um2, less gates and buffers {totals['gate_area']:.1f} um2",
        f"area recovered {area_saved:.1f} um2, {100 * area_saved / hold['standard_cell_area']:.2f}% of the "
        f"standard-cell area, {100 * area_saved / hold['cell_area']:.2f}% of the cell area with macros",
        "",
        f"energies from {energy_source}: idle register clock pin "
        + ", ".join(f"{c} {register_energy[c] * 1e3:.1f} fJ" for c in sorted(used_cells))
        + f"; closed gate {gate_energy * 1e3:.1f} fJ a cycle",
        f"power: register clock pins {totals['pins_mw']:.3f} mW, their clock wires (pin capacitance only) "
        f"{totals['wires_mw']:.3f} mW, hold logic {totals['hold_mw']:.3f} mW, less gates and buffers "
        f"{totals['cost_mw']:.3f} mW",
    ]
    if power is None:
        lines.append("power: no sign-off table, so the hold logic's power is left out and the energies are Liberty's")
    if missing_hold_cells:
        lines.append(f"note: {missing_hold_cells} hold cells of the netlist are not in the sign-off table")
    if baseline_power:
        lines.append(f"power recovered {power_saved:.3f} mW, {100 * power_saved / baseline_power:.2f}% of "
                     f"{baseline_power:.3f} mW ({power_basis})")
    else:
        lines.append(f"power recovered {power_saved:.3f} mW (no baseline power to compare with)")
    with open(os.path.join(out_dir, "estimate.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # summary
    print("## Clock-gating measurement of release 1.3")
    print()
    print(f"The workload ran {cycles['clk_core']} clk_core cycles. "
          f"{int(totals['gates'])} banks of {int(totals['bits'])} bits qualify for a gate.")
    print()
    print("| bank | domain | width | loading | hold area (um2) | qualifies |")
    print("|---|---|---:|---:|---:|---|")
    shown = [r for r in rows if not r["bank"]["every_cycle"]][:20]
    for row in shown:
        bank = row["bank"]
        domain = bank["gate"].split(".")[0] if bank["gate"] else bank["root"]
        print(f"| {bank['name']} | {domain} | {bank['width']} | {100 * row['loading']:.2f}% | "
              f"{row['hold_area']:.0f} | {'yes' if row['qualifies'] else 'no'} |")
    print()
    print("| estimate | recovered | share of baseline |")
    print("|---|---:|---:|")
    print(f"| area | {area_saved:.0f} um2 | {100 * area_saved / hold['standard_cell_area']:.2f}% of standard cells |")
    if baseline_power:
        print(f"| power | {power_saved:.3f} mW | {100 * power_saved / baseline_power:.2f}% |")
    else:
        print(f"| power | {power_saved:.3f} mW | no baseline power |")


if __name__ == "__main__":
    main()
