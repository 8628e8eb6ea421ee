import hashlib
import sys
import time

HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS",
            "GROUPS", "FILLS", "STYLES", "PINPROPERTIES", "SCANCHAINS", "PROPERTYDEFINITIONS"}
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "NONDEFAULTRULE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1,
               "ESTCAP": 1, "XTALK": 1, "FREQUENCY": 1, "SHIELDNET": 1, "FIXEDBUMP": 0}
ROUTES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class ParseError(Exception):
    pass


def digest(tokens):
    return hashlib.blake2b(" ".join(tokens).encode(), digest_size=16).digest()


def statements(path):
    """yield (line number, tokens) for each statement, a statement ending in a ';' token"""
    pending = []
    start = 0
    with open(path, encoding="ascii", errors="strict") as stream:
        for number, line in enumerate(stream, 1):
            tokens = line.split()
            if not tokens:
                continue
            if not pending:
                start = number
            pending.extend(tokens)
            if tokens[-1] == ";" or (len(pending) == 2 and pending == ["END", pending[1]]) or pending == ["PROPERTYDEFINITIONS"]:
                yield start, pending
                pending = []
    if pending:
        raise ParseError(f"{path}:{start}: statement without ';' at the end of the file")


def route_length(tokens, where):
    """wire length of one net's routing, in database units; tokens start at ROUTED"""
    length = 0
    index = 0
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTES or token == "NEW":
            if index + 1 >= len(tokens):
                raise ParseError(f"{where}: routing ends after {token}")
            index += 2
            last = None
            if index < len(tokens) and tokens[index].lstrip("-").isdigit():
                index += 1
            continue
        if token == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise ParseError(f"{where}: point without ')'")
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ParseError(f"{where}: bad point {' '.join(tokens[index:index + 5])}")
            try:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError):
                raise ParseError(f"{where}: bad point {' '.join(tokens[index:close + 1])}")
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            if tokens[index + 1:index + 7:5] != ["(", ")"] or not all(v.lstrip("-").isdigit() for v in tokens[index + 2:index + 6]):
                raise ParseError(f"{where}: bad RECT {' '.join(tokens[index:index + 7])}")
            index += 7
            continue
        if token == "VIRTUAL":
            index += 1
            continue
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE"):
            index += 2
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("MASK", "SHAPE"):
            index += 3
            continue
        if token[0].isalpha() or token[0] == "_":
            index += 1
            continue
        raise ParseError(f"{where}: unexpected '{token}' in routing")
    return length


def parse_net(tokens, where):
    """name, connections, and the wire length of one NETS statement"""
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise ParseError(f"{where}: not a net statement")
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = index + 3
        if close < len(tokens) and tokens[close] == "+" and tokens[close + 1] == "SYNTHESIZED":
            close += 2
        if close >= len(tokens) or tokens[close] != ")":
            raise ParseError(f"{where}: bad connection {' '.join(tokens[index:index + 6])}")
        connections.append(f"{tokens[index + 1]}/{tokens[index + 2]}")
        index = close + 1
    length = 0
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise ParseError(f"{where}: unexpected '{tokens[index]}' in net {name}")
        keyword = tokens[index + 1]
        if keyword in NET_OPTIONS:
            index += 2 + NET_OPTIONS[keyword]
            continue
        if keyword in ROUTES:
            end = index + 2
            while end < len(tokens) - 1 and not (tokens[end] == "+" and tokens[end + 1] not in ("MASK", "SHAPE")):
                end += 1
            length += route_length(tokens[index + 1:end], f"{where} net {name}")
            index = end
            continue
        raise ParseError(f"{where}: unknown option + {keyword} in net {name}")
    return name, connections, length


def read_def(path, touched):
    """the layout apart from its nets as lists of statements, and a digest of each net"""
    frame = []
    sections = {}
    nets = {}
    details = {}
    units = None
    current = None
    declared = 0
    items = []
    ended = False
    for line, tokens in statements(path):
        where = f"{path}:{line}"
        if ended:
            raise ParseError(f"{where}: text after END DESIGN")
        if current is None:
            keyword = tokens[0]
            if keyword == "END" and tokens[1:] == ["DESIGN"]:
                ended = True
            elif keyword in HEADER:
                frame.append(" ".join(tokens))
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(tokens[3])
            elif keyword in SECTIONS:
                if keyword in sections or keyword == "NETS" and nets:
                    raise ParseError(f"{where}: second {keyword} section")
                current = keyword
                declared = int(tokens[1]) if len(tokens) == 3 and tokens[1].isdigit() else None
                if keyword != "PROPERTYDEFINITIONS" and declared is None:
                    raise ParseError(f"{where}: bad section head {' '.join(tokens)}")
                frame.append(f"section {keyword}")
                items = []
            else:
                raise ParseError(f"{where}: unknown statement {' '.join(tokens[:4])}")
            continue
        if tokens == ["END", current]:
            count = len(nets) if current == "NETS" else len(items)
            if declared is not None and count != declared:
                raise ParseError(f"{where}: {current} declares {declared} items and holds {count}")
            if current != "NETS":
                sections[current] = items
            current = None
            continue
        if current == "NETS":
            name, connections, length = parse_net(tokens, where)
            name = name.replace("\\", "")
            if name in nets:
                raise ParseError(f"{where}: net {name} appears twice")
            nets[name] = (digest(connections), digest(tokens))
            if name in touched:
                details[name] = (set(connections), length)
            continue
        if current != "PROPERTYDEFINITIONS" and tokens[0] != "-":
            raise ParseError(f"{where}: {current} item does not begin with '-'")
        key = tokens[1] if current != "PROPERTYDEFINITIONS" else " ".join(tokens[:2])
        items.append((key, " ".join(tokens)))
    if current is not None:
        raise ParseError(f"{path}: section {current} has no END")
    if not ended:
        raise ParseError(f"{path}: no END DESIGN")
    if units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    return frame, sections, nets, details, units


def compare_items(section, before, after, faults):
    if before == after:
        return
    old = dict(before)
    new = dict(after)
    if len(old) == len(before) and len(new) == len(after):
        shown = 0
        for key in old:
            if key not in new:
                faults.append(f"{section} {key} is gone")
            elif old[key] != new[key]:
                faults.append(f"{section} {key} differs: '{old[key][:90]}' became '{new[key][:90]}'")
            else:
                continue
            shown += 1
        for key in new:
            if key not in old:
                faults.append(f"{section} {key} is new")
                shown += 1
        if not shown:
            faults.append(f"{section} holds the same items in another order")
        return
    for position, (first, second) in enumerate(zip(before, after)):
        if first != second:
            faults.append(f"{section} item {position + 1} differs: '{first[1][:90]}' became '{second[1][:90]}'")
            return
    faults.append(f"{section} holds {len(before)} items, then {len(after)}")


def main():
    if len(sys.argv) != 4:
        print("FAIL def-compare: usage: def_compare.py START.def FINAL.def TOUCHED.txt")
        return 1
    started = time.time()
    start_path, final_path, touched_path = sys.argv[1:]
    try:
        with open(touched_path) as listing:
            # names compare without the DEF escapes, so a list written from the database matches
            touched = {line.split()[0].replace("\\", "") for line in listing if line.strip() and not line.lstrip().startswith("#")}
        start = read_def(start_path, touched)
        final = read_def(final_path, touched)
    except (OSError, ParseError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL def-compare: cannot compare: {error}")
        return 1

    frame_before, sections_before, nets_before, details_before, units = start
    frame_after, sections_after, nets_after, details_after, _ = final
    faults = []

    # everything but the nets
    if frame_before != frame_after:
        for position, (first, second) in enumerate(zip(frame_before, frame_after)):
            if first != second:
                faults.append(f"header statement {position + 1} differs: '{first[:90]}' became '{second[:90]}'")
                break
        else:
            faults.append(f"header holds {len(frame_before)} statements, then {len(frame_after)}")
    for section in sorted(set(sections_before) | set(sections_after)):
        compare_items(section, sections_before.get(section, []), sections_after.get(section, []), faults)

    # nets
    identical = changed = unchanged = 0
    for name, (connections, text) in nets_before.items():
        if name not in nets_after:
            if name not in touched:
                faults.append(f"untouched net {name} is gone")
            continue
        after_connections, after_text = nets_after[name]
        if after_text == text:
            identical += 1
            if name in touched:
                unchanged += 1
        elif name in touched:
            changed += 1
        else:
            what = "connections" if after_connections != connections else "routing"
            faults.append(f"untouched net {name} differs in its {what}")
    added = [name for name in nets_after if name not in nets_before]
    for name in added:
        if name not in touched:
            faults.append(f"net {name} is new and not in the touched list")
    gone = [name for name in nets_before if name not in nets_after]
    removed = [name for name in gone if name in touched]
    for name in sorted(touched):
        if name not in nets_before and name not in nets_after:
            faults.append(f"touched net {name} is in neither layout")

    print(f"  {'nets in the start':<34} {len(nets_before):8d}")
    print(f"  {'nets in the final':<34} {len(nets_after):8d}")
    print(f"  {'nets compared':<34} {len(nets_before) - len(gone):8d}")
    print(f"  {'identical':<34} {identical:8d}")
    print(f"  {'touched and changed':<34} {changed:8d}")
    print(f"  {'touched and unchanged':<34} {unchanged:8d}")
    print(f"  {'touched and new':<34} {len([name for name in added if name in touched]):8d}")
    print(f"  {'touched and removed':<34} {len(removed):8d}")
    for name in sorted(touched):
        if name not in nets_before and name not in nets_after:
            continue
        pins_before, length_before = details_before.get(name, (set(), 0))
        pins_after, length_after = details_after.get(name, (set(), 0))
        state = "new" if name not in nets_before else "removed" if name not in nets_after else \
            "changed" if nets_before[name][1] != nets_after[name][1] else "unchanged"
        gained = " ".join(sorted(pins_after - pins_before)) or "-"
        lost = " ".join(sorted(pins_before - pins_after)) or "-"
        print(f"  {state:<9} {name}: pins +[{gained}] -[{lost}], length {length_before / units:.2f} -> {length_after / units:.2f} um")

    seconds = time.time() - started
    if faults:
        shown = "; ".join(faults[:8])
        print(f"FAIL def-compare: {len(faults)} faults in {seconds:.0f} s: {shown}")
        return 1
    print(f"PASS def-compare: {len(sections_before)} sections identical, {identical} of {len(nets_before)} nets identical, "
          f"{changed + len(added) + len(removed)} touched nets changed, in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
