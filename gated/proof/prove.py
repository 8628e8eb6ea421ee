#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


class Graph:
    # a literal is twice its node plus its inversion, and node 0 is false

    def __init__(self):
        self.fanins = [None]
        self.table = {}
        self.inputs = {}
        self.labels = [None]

    def input(self, label):
        if label not in self.inputs:
            self.fanins.append(None)
            self.labels.append(label)
            self.inputs[label] = 2 * (len(self.fanins) - 1)
        return self.inputs[label]

    def conj(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        if a < b:
            a, b = b, a
        node = self.table.get((a, b))
        if node is None:
            self.fanins.append((a, b))
            self.labels.append(None)
            node = len(self.fanins) - 1
            self.table[(a, b)] = node
        return 2 * node

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def any(self, literals):
        result = 0
        for literal in literals:
            result = self.disj(result, literal)
        return result

    def write_cone(self, root, path):
        order = []
        seen = {0}
        stack = [root >> 1]
        while stack:
            node = stack[-1]
            if node in seen:
                stack.pop()
                continue
            fanin = self.fanins[node]
            pending = [] if fanin is None else [f >> 1 for f in fanin if (f >> 1) not in seen]
            if pending:
                stack.extend(pending)
                continue
            seen.add(node)
            order.append(node)
            stack.pop()
        inputs = [n for n in order if self.fanins[n] is None]
        gates = [n for n in order if self.fanins[n] is not None]
        number = {0: 0}
        for index, node in enumerate(inputs + gates):
            number[node] = index + 1

        def literal(value):
            return 2 * number[value >> 1] + (value & 1)

        with open(path, "wb") as handle:
            handle.write(b"aig %d %d 0 1 %d\n%d\n" % (len(inputs) + len(gates), len(inputs), len(gates), literal(root)))
            for node in gates:
                a, b = sorted((literal(f) for f in self.fanins[node]), reverse=True)
                lhs = 2 * number[node]
                for delta in (lhs - a, a - b):
                    while delta & ~0x7F:
                        handle.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    handle.write(bytes([delta]))
            for position, node in enumerate(inputs):
                handle.write(b"i%d %s\n" % (position, self.labels[node].encode()))
        return len(inputs), len(gates)


def load(graph, folder, ties, renames):
    with open(os.path.join(folder, "model.json")) as handle:
        model = json.load(handle)
    names = {}
    with open(os.path.join(folder, "model.map")) as handle:
        for line in handle:
            kind, index, bit, name = line.split()
            labels = model[kind + "s"][name]
            names[(kind, int(index))] = renames(labels[int(bit)])
    with open(os.path.join(folder, "model.aag")) as handle:
        header = handle.readline().split()
        if header[0] != "aag" or int(header[3]) != 0:
            raise ValueError("%s: not a combinational ascii aiger file" % folder)
        inputs, outputs, ands = int(header[2]), int(header[4]), int(header[5])
        value = {0: 0}
        for index in range(inputs):
            literal = int(handle.readline())
            label = names[("input", index)]
            value[literal >> 1] = ties[label] if label in ties else graph.input(label)
        output_literals = [int(handle.readline()) for _ in range(outputs)]
        definitions = {}
        for _ in range(ands):
            lhs, a, b = (int(x) for x in handle.readline().split())
            definitions[lhs >> 1] = (a, b)
    for node in sorted(definitions):
        stack = [node]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            pending = [f >> 1 for f in definitions[top] if (f >> 1) not in value]
            if pending:
                stack.extend(pending)
                continue
            a, b = (value[f >> 1] ^ (f & 1) for f in definitions[top])
            value[top] = graph.conj(a, b)
            stack.pop()
    result = {}
    for index, literal in enumerate(output_literals):
        result[names[("output", index)]] = value[literal >> 1] ^ (literal & 1)
    return model, result


def word(label):
    return re.sub(r"\[\d+\]$", "", label)


def solve(path, limit):
    try:
        run = subprocess.run(["yosys-abc", "-c", "read_aiger %s; iprove; write_cex -n %s.cex" % (path, path)], capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return "undecided", ""
    for line in run.stdout.splitlines():
        if line.startswith("UNSATISFIABLE"):
            return "proved", ""
        if line.startswith("SATISFIABLE"):
            return "differs", example(path + ".cex")
    return "undecided", ""


def example(path):
    # the counterexample as words, most significant bit first
    values = {}
    if not os.path.exists(path):
        return ""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\S+)@0=([01])$", line.strip())
            if match:
                name, index = re.match(r"(.*?)(?:\[(\d+)\])?$", match.group(1)).groups()
                values.setdefault(name, {})[int(index or 0)] = match.group(2)
    words = []
    for name in sorted(values):
        bits = values[name]
        words.append("%s=%s" % (name, "".join(bits.get(i, "x") for i in range(max(bits), -1, -1))))
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("implementation")
    parser.add_argument("--work", required=True)
    parser.add_argument("--renames")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=300)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    started = time.time()

    # known renames, as release 1.3's name, release 2.0's name and the reason, tab separated
    rename_map = {}
    unread = []
    if options.renames and os.path.exists(options.renames):
        with open(options.renames) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                fields = [f.strip() for f in line.rstrip("\n").split("\t")]
                if len(fields) != 3 or not all(fields):
                    unread.append("%s line %d is not three tab-separated fields" % (options.renames, number))
                    continue
                rename_map[fields[1]] = fields[0]

    def renames(label):
        prefix, _, rest = label.partition(":")
        if not rest:
            return label
        name = word(rest)
        if name in rename_map:
            return "%s:%s%s" % (prefix, rename_map[name], rest[len(name):])
        return label

    # one graph holds both designs, so equal logic is shared

    graph = Graph()
    ties = {"scan_en": 0, "gp_one": 1}
    reference, reference_outputs = load(graph, options.reference, ties, lambda label: label)
    implementation, implementation_outputs = load(graph, options.implementation, ties, renames)

    failures = list(unread)
    points = []
    print("reference: %s" % options.reference)
    print("implementation: %s" % options.implementation)
    for new, old in sorted(rename_map.items()):
        print("renamed: %s in release 1.3 is %s in release 2.0" % (old, new))
    for problem in reference["problems"]:
        failures.append("reference model: " + problem)
    for problem in implementation["problems"]:
        failures.append("implementation model: " + problem)

    # registers by name, with their clocks

    def registers(model, rename):
        table = {}
        for entry in model["registers"]:
            for bit in entry["bits"]:
                table[rename("n:" + bit)[2:]] = entry
        return table

    reference_registers = registers(reference, lambda label: label)
    implementation_registers = registers(implementation, renames)
    reference_words = {word(b) for b in reference_registers}
    implementation_words = {word(b) for b in implementation_registers}
    only_reference = sorted(reference_words - implementation_words)
    only_implementation = sorted(implementation_words - reference_words)
    for name in only_reference:
        failures.append("register %s is missing from release 2.0" % name)
    for name in only_implementation:
        failures.append("register %s is not in release 1.3" % name)
    for bit in sorted(set(reference_registers) & set(implementation_registers)):
        old, new = reference_registers[bit], implementation_registers[bit]
        if (old["clock"], old["edge"]) != (new["clock"], new["edge"]):
            failures.append("register %s moves from %s edge of %s to %s edge of %s" % (bit, old["edge"], old["clock"], new["edge"], new["clock"]))
    print("registers: %d in release 1.3, %d in release 2.0, %d matched by name" % (len(reference_words), len(implementation_words), len(reference_words & implementation_words)))

    # next states, outputs and macro pins

    for label in sorted(set(reference_outputs) | set(implementation_outputs)):
        kind = label.split(":", 1)[0]
        if kind not in ("n", "out", "pin", "clock"):
            continue
        if label not in reference_outputs or label not in implementation_outputs:
            if kind != "n":
                failures.append("compare point %s is in one release only" % label)
            continue
        subject = {"n": "register %s: next state", "out": "output %s", "pin": "macro pin %s", "clock": "macro clock %s: enable"}[kind]
        points.append((label, subject % word(label.split(":", 1)[1]), "differs", graph.xor(reference_outputs[label], implementation_outputs[label])))

    # clock gates, the old ones unchanged and each new one against the hold condition it replaces

    old_gates = reference["gates"]
    new_gates = implementation["gates"]
    for name in sorted(set(old_gates) - set(new_gates)):
        failures.append("clock gate %s is missing from release 2.0" % name)
    banks = {}
    for entry in implementation["registers"]:
        if entry["gates"] and entry["gates"][0] not in old_gates:
            banks.setdefault(entry["gates"][0], []).append(entry)
    for name in sorted(new_gates):
        gate = new_gates[name]
        if gate["test_enable"] != "scan_en":
            failures.append("clock gate %s has test enable %s, not scan_en" % (name, gate["test_enable"]))
        if name in old_gates:
            if (gate["root"], gate["outer"]) != (old_gates[name]["root"], old_gates[name]["outer"]):
                failures.append("clock gate %s moved to another clock" % name)
            label = "enable:" + name
            points.append((label, "clock gate %s: enable" % name, "changed", graph.xor(reference_outputs[label], implementation_outputs[label])))
            continue
        members = banks.get(name, [])
        if not members:
            failures.append("clock gate %s clocks no register" % name)
            continue
        changes = []
        resets = []
        missing = []
        for entry in members:
            for bit in entry["bits"]:
                bit = renames("n:" + bit)[2:]
                if "hold:" + bit not in reference_outputs:
                    missing.append(bit)
                    continue
                changes.append(reference_outputs["hold:" + bit] ^ 1)
                old = reference_registers[bit]
                if old["reset"]:
                    resets.append(reference_outputs["reset:" + old["bits"][0]])
        bank = sorted({word(b) for e in members for b in e["bits"]})
        print("bank %s: %s" % (name, " ".join(bank)))
        if missing:
            failures.append("bank %s: %s not in release 1.3" % (name, " ".join(sorted({word(b) for b in missing}))))
            continue
        required = graph.any(changes)
        if len(resets) == len(changes):
            required = graph.disj(required, graph.any(resets))
        elif resets:
            failures.append("bank %s mixes registers with and without reset" % name)
            continue
        elif "domain:" + name in implementation_outputs:
            required = graph.conj(required, implementation_outputs["domain:" + name])
        else:
            failures.append("bank %s has no reset and %s has no rst_n" % (name, name.rsplit(".", 1)[0]))
            continue
        enable = implementation_outputs["effective:" + name]
        if resets:
            opens, shut = "opens where release 1.3 holds", "stays shut where release 1.3 loads, clears or resets"
        else:
            opens, shut = "opens in reset or where release 1.3 holds", "stays shut where release 1.3 loads or clears"
        points.append(("opens:" + name, "bank %s: enable" % name, opens, graph.conj(enable, required ^ 1)))
        points.append(("shut:" + name, "bank %s: enable" % name, shut, graph.conj(enable ^ 1, required)))

    # solve what structure alone leaves open

    open_points = [p for p in points if p[3] != 0]
    print("compare points: %d, %d equal by structure, %d to the solver" % (len(points), len(points) - len(open_points), len(open_points)))
    witnesses = {}

    def run(index):
        label, _, _, literal = open_points[index]
        if literal == 1:
            return "differs"
        path = os.path.join(options.work, "point_%d.aig" % index)
        graph.write_cone(literal, path)
        result, witness = solve(path, options.limit)
        if result == "proved":
            os.remove(path)
        witnesses[index] = witness
        return result

    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        results = list(pool.map(run, range(len(open_points))))
    failed = {}
    for index, ((label, subject, phrase, _), result) in enumerate(zip(open_points, results)):
        print("point %s: %s" % (label, result))
        if witnesses.get(index):
            print("  example: " + witnesses[index])
        if result == "differs":
            failed.setdefault("%s %s" % (subject, phrase), []).append(label)
        elif result == "undecided":
            failed.setdefault("%s undecided" % subject, []).append(label)
    counts = {r: results.count(r) for r in ("proved", "differs", "undecided")}
    print("solver: %d proved, %d differ, %d undecided" % (counts["proved"], counts["differs"], counts["undecided"]))
    failures.extend(sorted(failed))

    print("time: %.0f s" % (time.time() - started))
    banks_proved = [n for n in sorted(new_gates) if n not in old_gates and not any(n in f for f in failures)]
    if failures:
        for failure in failures:
            print("failed: " + failure)
        print("FAIL gated-proof: " + "; ".join(failures))
        return 1
    print("PASS gated-proof: %d registers, %d gated banks proved" % (len(implementation_words), len(banks_proved)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, SystemExit) as error:
        if isinstance(error, SystemExit) and error.code in (0, 1):
            raise
        print("FAIL gated-proof: the proof could not run: %s" % error)
        sys.exit(1)
