import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{}(),.;]")


def unescape(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


# instances of the one flat module, each pin with its nets and constants as "0" and "1"
def read_verilog(path, top=None):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    ports = {}
    module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not module or (top and module.group(1) != top):
        raise ValueError(f"{path}: no module {top or ''}")
    body = text[module.end():text.index("endmodule", module.end())]
    statements = body.split(";")
    for statement in statements[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            names = [t for t in tokens[1:] if t not in (",",)]
            for name in names:
                name = unescape(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("wire", "reg", "assign", "supply0", "supply1"):
            if head == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"{path}: cannot read statement {statement.strip()[:80]}")
        instance = Instance(unescape(tokens[1]), tokens[0])
        pin = None
        nets = []
        depth = 0
        for token in tokens[3:]:
            if token == ".":
                continue
            if token == "(":
                depth += 1
                continue
            if token == ")":
                depth -= 1
                if depth == 0 and pin is not None:
                    instance.pins[pin] = nets
                    pin, nets = None, []
                continue
            if token in ("{", "}", ","):
                continue
            if depth == 0:
                pin = token
            else:
                nets.extend(constant_bits(token) if "'" in token else [unescape(token)])
        instances[instance.name] = instance
    return instances, ports


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [str((number >> bit) & 1) for bit in reversed(range(int(width)))]


# components with their cells, and nets with their use and (instance, pin) list
def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    routing = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if not routing:
                statement.append(stripped)
                routing = section == "nets" and "+ ROUTED" in stripped
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            routing = False
            if not text.startswith("-"):
                continue
            if section == "components":
                fields = text.split()
                components[unescape(fields[1])] = fields[2]
            else:
                head = text.split("+", 1)
                name = unescape(head[0].split()[1])
                pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
                use = re.search(r"\+\s*USE\s+(\w+)", text)
                nets[name] = (use.group(1) if use else "SIGNAL", pins)
    return components, nets
