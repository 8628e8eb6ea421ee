#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

TOP = "tenino_dpd"
UNIT_GATES = {"u_cg_capture", "u_cg_fit", "u_cg_apb", "u_cg_mbist"}
RESET_TERM = re.compile(r"^!\s*\w*rst\w*_n$")


class Atom:
    def __init__(self, text):
        self.text = text


class Not:
    def __init__(self, child):
        self.child = child


class Op:
    def __init__(self, kind, children):
        self.kind = kind
        self.children = children


# enable parser
# Only ||, && and ! are taken apart, and everything else stays an atom.

class Parser:
    def __init__(self, text):
        self.text = text
        self.pos = 0

    def skip(self):
        while self.pos < len(self.text) and self.text[self.pos].isspace():
            self.pos += 1

    def peek(self, token):
        self.skip()
        return self.text.startswith(token, self.pos)

    def parse(self):
        node = self.parse_or()
        self.skip()
        if self.pos != len(self.text):
            raise ValueError(f"unparsed text at {self.pos}: {self.text!r}")
        return node

    def parse_or(self):
        parts = [self.parse_and()]
        while self.peek("||"):
            self.pos += 2
            parts.append(self.parse_and())
        return parts[0] if len(parts) == 1 else Op("||", parts)

    def parse_and(self):
        parts = [self.parse_unary()]
        while self.peek("&&"):
            self.pos += 2
            parts.append(self.parse_unary())
        return parts[0] if len(parts) == 1 else Op("&&", parts)

    def at_boundary(self):
        self.skip()
        return self.pos == len(self.text) or self.text[self.pos] == ")" or \
            self.text.startswith("&&", self.pos) or self.text.startswith("||", self.pos)

    def parse_unary(self):
        self.skip()
        start = self.pos
        if self.text.startswith("!", self.pos) and not self.text.startswith("!=", self.pos):
            self.pos += 1
            node = Not(self.parse_unary())
            if self.at_boundary():
                return node
            self.pos = start
            return self.parse_atom()
        if self.text.startswith("(", self.pos):
            self.pos += 1
            node = self.parse_or()
            self.skip()
            if not self.text.startswith(")", self.pos):
                raise ValueError(f"missing parenthesis: {self.text!r}")
            self.pos += 1
            if self.at_boundary():
                return node
            # a parenthesized operand of a comparison is part of one atom
            self.pos = start
        return self.parse_atom()

    def parse_atom(self):
        self.skip()
        start = self.pos
        depth = 0
        while self.pos < len(self.text):
            char = self.text[self.pos]
            if depth == 0 and (self.text.startswith("&&", self.pos) or self.text.startswith("||", self.pos)):
                break
            if char == "(":
                depth += 1
            elif char == ")":
                if depth == 0:
                    break
                depth -= 1
            self.pos += 1
        text = self.text[start:self.pos].strip()
        if not text:
            raise ValueError(f"empty operand at {start}: {self.text!r}")
        return Atom(text)


def render(node):
    if isinstance(node, Atom):
        return node.text
    if isinstance(node, Not):
        inner = render(node.child)
        if isinstance(node.child, Atom) and re.fullmatch(r"[\w.\[\]]+", inner):
            return "!" + inner
        return f"!({inner})"
    parts = []
    for child in node.children:
        text = render(child)
        if isinstance(child, Op) and child.kind == "||" and node.kind == "&&":
            text = f"({text})"
        parts.append(text)
    return f" {node.kind} ".join(parts)


def has_or(node):
    if isinstance(node, Op):
        return node.kind == "||" or any(has_or(child) for child in node.children)
    return False


def leaves(node):
    # operands of every OR that is reached through AND and OR alone, never through a negation
    if isinstance(node, Op) and node.kind == "||":
        for child in node.children:
            if has_or(child):
                yield from leaves(child)
            else:
                yield child, node
    elif isinstance(node, Op):
        for child in node.children:
            if has_or(child):
                yield from leaves(child)


def rebuild(node, parent, drop):
    if node is parent:
        kept = [rebuild(child, parent, drop) for child in node.children if child is not drop]
        return kept[0] if len(kept) == 1 else Op(node.kind, kept)
    if isinstance(node, Op):
        return Op(node.kind, [rebuild(child, parent, drop) for child in node.children])
    if isinstance(node, Not):
        return Not(rebuild(node.child, parent, drop))
    return node


def terms(expression):
    # reset term, and each load or clear term with the enable that drops it
    root = Parser(expression).parse()
    reset = None
    if isinstance(root, Op) and root.kind == "||":
        for child in root.children:
            if isinstance(child, Not) and RESET_TERM.match(render(child)):
                reset = child
    if has_or(root):
        found = [(leaf, parent) for leaf, parent in leaves(root) if leaf is not reset]
    else:
        found = [(root, None)]
    loads = []
    for leaf, parent in found:
        dropped = rebuild(root, parent, leaf) if parent is not None else None
        loads.append((render(leaf), render(dropped) if dropped is not None else None))
    return (render(reset) if reset is not None else None), loads


# sources

def matching(text, open_at):
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def strip_comments(text):
    # blank out comments and keep every offset
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def package_values(sources):
    values = {}
    for text in sources.values():
        for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
            if re.fullmatch(r"[\w\s+*()-]+", value):
                try:
                    values[name] = int(eval(value, {"__builtins__": {}}, dict(values)))
                except (NameError, SyntaxError, TypeError):
                    pass
    return values


def generate_loops(text, offset):
    # enclosing generate loops, outermost first
    loops = []
    for match in re.finditer(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)", text):
        if match.end() > offset:
            break
        depth = 1
        for word in re.finditer(r"\b(begin|end)\b", text[match.end():]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                if match.end() + word.start() > offset:
                    loops.append((match.group(3), match.group(1), match.group(2)))
                break
    return loops


def named_blocks(text, offset):
    count = 0
    for match in re.finditer(r"\bbegin\s*:\s*(\w+)", text[:offset]):
        depth = 1
        for word in re.finditer(r"\b(begin|end)\b", text[match.end():]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                if match.end() + word.start() > offset:
                    count += 1
                break
    return count


def read_gates(rtl_dir, top=TOP):
    sources = {}
    for name in sorted(os.listdir(rtl_dir)):
        if name.endswith(".sv") or name.endswith(".v"):
            with open(os.path.join(rtl_dir, name)) as handle:
                sources[name] = handle.read()
    values = package_values({name: strip_comments(text) for name, text in sources.items()})

    modules = {}
    for name, text in sources.items():
        for match in re.finditer(r"^\s*module\s+(\w+)", strip_comments(text), re.M):
            modules[match.group(1)] = name

    # parents of every module
    parents = {}
    for name, text in sources.items():
        clean = strip_comments(text)
        owner = re.search(r"^\s*module\s+(\w+)", clean, re.M)
        if not owner:
            continue
        for module in modules:
            for match in re.finditer(r"\b%s\b\s*" % module, clean):
                rest = match.end()
                if clean.startswith("#", rest):
                    open_at = clean.index("(", rest)
                    rest = matching(clean, open_at) + 1
                instance = re.match(r"\s*(\w+)\s*\(", clean[rest:])
                if instance and clean[match.start() - 1] != "." and not clean[:match.start()].rstrip().endswith("module"):
                    looped = named_blocks(clean, match.start()) > 0
                    parents.setdefault(module, []).append((owner.group(1), instance.group(1), looped))

    def paths(module):
        if module == top:
            return [""]
        found = []
        for parent, instance, looped in parents.get(module, []):
            if looped:
                raise ValueError(f"{module} is instantiated inside a generate block of {parent}")
            for prefix in paths(parent):
                found.append(prefix + instance + ".")
        return found

    gates = []
    for name, text in sources.items():
        clean = strip_comments(text)
        owner = re.search(r"^\s*module\s+(\w+)", clean, re.M)
        for match in re.finditer(r"\bdpd_clock_gate\s+(u_cg_\w+)\s*\(", clean):
            instance = match.group(1)
            ports_end = matching(clean, match.end() - 1)
            port = re.compile(r"\.enable\s*\(").search(clean, match.end(), ports_end)
            if not port:
                raise ValueError(f"{name}: {instance} has no enable")
            start = port.end()
            end = matching(clean, port.end() - 1)
            expression = text[start:end].strip()
            loops = generate_loops(clean, match.start())
            if named_blocks(clean, match.start()) != len(loops):
                raise ValueError(f"{name}: {instance} sits in a generate block that is not a loop")
            scopes = [[]]
            for block, genvar, count in loops:
                if count not in values and not count.isdigit():
                    raise ValueError(f"{name}: no value for the loop bound {count}")
                bound = int(count) if count.isdigit() else values[count]
                scopes = [scope + [(block, genvar, index)] for scope in scopes for index in range(bound)]
            module_paths = paths(owner.group(1))
            if not module_paths:
                raise ValueError(f"{name}: {owner.group(1)} is not under {top}")
            for prefix in module_paths:
                for scope in scopes:
                    path = prefix + "".join(f"{block}[{index}]." for block, _, index in scope) + instance
                    gates.append({"gate": path, "file": name, "start": start, "end": end,
                                  "expression": expression, "scope": [[genvar, index] for _, genvar, index in scope]})
    return gates


def mutants(rtl_dir, top=TOP):
    found = []
    for gate in read_gates(rtl_dir, top):
        if gate["gate"] in UNIT_GATES:
            continue
        reset, loads = terms(gate["expression"])
        rows = [("stuck1", "", "1'b1"), ("stuck0", "", reset or "1'b0")]
        if len(loads) > 1:
            for number, (term, dropped) in enumerate(loads, 1):
                rows.append((f"drop{number}", term, dropped))
        for kind, term, changed in rows:
            found.append(dict(gate, kind=kind, term=term, changed=changed,
                              name=f"{gate['gate']}:{kind}"))
    return found


def same(rtl_dir, gate_name, top=TOP):
    # a rewrite of the enable that changes nothing, which no bench may catch
    for gate in read_gates(rtl_dir, top):
        if gate["gate"] == gate_name:
            return dict(gate, kind="same", term="", changed=f"1'b0 || ({gate['expression']})",
                        name=f"{gate_name}:same")
    raise ValueError(f"no gate {gate_name}")


def folder_name(mutant):
    return re.sub(r"[\[\]]", "_", mutant["name"]).replace(":", ".").replace("_.", ".")


def write(rtl_dir, mutant, out_dir):
    if os.path.exists(out_dir):
        shutil.rmtree(out_dir)
    shutil.copytree(rtl_dir, out_dir)
    changed = mutant["changed"]
    if mutant["scope"]:
        # the loop's text is shared by every index, so only the mutated index takes the change
        condition = " && ".join(f"{genvar} == {index}" for genvar, index in mutant["scope"])
        changed = f"({condition}) ? ({changed}) : ({mutant['expression']})"
    path = os.path.join(out_dir, mutant["file"])
    with open(path) as handle:
        text = handle.read()
    if text[mutant["start"]:mutant["end"]].strip() != mutant["expression"]:
        raise ValueError(f"{mutant['name']}: the copy does not hold the enable")
    with open(path, "w") as handle:
        handle.write(text[:mutant["start"]] + changed + text[mutant["end"]:])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("rtl")
    listing.add_argument("--json")
    listing.add_argument("--top", default=TOP)
    writing = commands.add_parser("write")
    writing.add_argument("rtl")
    writing.add_argument("name")
    writing.add_argument("out")
    writing.add_argument("--top", default=TOP)
    args = parser.parse_args()

    found = mutants(args.rtl, args.top)
    if args.command == "list":
        if args.json:
            with open(args.json, "w") as handle:
                json.dump(found, handle, indent=1)
        for mutant in found:
            print(f"{mutant['name']}\t{mutant['term']}\t{mutant['changed']}")
        gates = {mutant["gate"] for mutant in found}
        print(f"{len(gates)} gates, {len(found)} mutants", file=sys.stderr)
        return 0
    chosen = [mutant for mutant in found if mutant["name"] == args.name]
    if not chosen:
        print(f"no mutant {args.name}", file=sys.stderr)
        return 1
    write(args.rtl, chosen[0], args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
