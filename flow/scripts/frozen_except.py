#!/usr/bin/env python3
"""Write the frozen table of the layout change from its list of removed cells.

usage: frozen_except.py REMOVED.txt OUT.toml
REMOVED.txt holds a line for each removed cell: name, a tab, and the reason.
"""
import collections
import sys


def main():
    removed, out = sys.argv[1:3]
    groups = collections.OrderedDict()
    for line in open(removed):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition("\t")
        if not reason:
            sys.exit(f"frozen_except: {name} has no reason")
        kind = "ties of the macros' BIST pins, which the self-test now drives" if reason.startswith("tie of ") else reason
        groups.setdefault(kind, []).append((name, reason))
    with open(out, "w") as handle:
        handle.write(f"# written by flow/scripts/frozen_except.py from {removed}\n")
        handle.write("[frozen]\n")
        handle.write('start = "build/tenino_dpd/5_final.def"\n')
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "placement"]\n')
        handle.write('reason = "the memory self-test is added as a change on release 1.1\'s routed layout, which keeps every cell where it stands and removes only the cells named here"\n')
        handle.write("except = [\n")
        for kind, items in groups.items():
            handle.write(f"  # {kind}\n")
            for name, reason in items:
                note = reason.split(" of ")[1].split(",")[0] if reason.startswith("tie of ") else reason
                # literal strings, because names hold the backslashes of escaped brackets
                handle.write(f"  '{name}',  # {note}\n")
        handle.write("]\n")
    print(f"frozen_except: {sum(len(v) for v in groups.values())} cells in {len(groups)} groups")


if __name__ == "__main__":
    main()
