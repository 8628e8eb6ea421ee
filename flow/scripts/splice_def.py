#!/usr/bin/env python3
"""Splice the wiring of named nets from a scratch DEF into a patched DEF.

usage: splice_def.py PATCHED.def SCRATCH.def NETS.txt OUT.def
"""
import re
import sys

NET_START = re.compile(r'\s+- (\S+)')


def net_blocks(handle):
    """Yields ('line', text) outside NETS entries and ('net', name, lines) for each entry."""
    inside = False
    entry = None
    for line in handle:
        if entry is not None:
            entry[1].append(line)
            if line.rstrip().endswith(';'):
                yield ('net',) + tuple(entry)
                entry = None
            continue
        if line.startswith('NETS '):
            inside = True
        elif line.startswith('END NETS'):
            inside = False
        match = NET_START.match(line) if inside else None
        if match:
            entry = [match.group(1), [line]]
            if line.rstrip().endswith(';'):
                yield ('net',) + tuple(entry)
                entry = None
            continue
        yield ('line', line)
    if entry is not None:
        sys.exit('splice: a NETS entry does not end')


def connections(lines):
    """The pin list of an entry, which comes before its first '+' statement."""
    text = ' '.join(line.strip() for line in lines)
    return text.split(' + ')[0].rstrip(' ;')


def main():
    patched, scratch, listing, out = sys.argv[1:5]
    names = set(open(listing).read().split())

    wired = {}
    with open(scratch) as handle:
        for item in net_blocks(handle):
            if item[0] == 'net' and item[1] in names:
                wired[item[1]] = item[2]
    missing = names - set(wired)
    if missing:
        sys.exit(f'splice: not in {scratch}: {" ".join(sorted(missing))}')

    spliced = set()
    with open(patched) as handle, open(out, 'w') as target:
        for item in net_blocks(handle):
            if item[0] == 'line':
                target.write(item[1])
                continue
            name, lines = item[1], item[2]
            if name in names:
                if connections(lines) != connections(wired[name]):
                    sys.exit(f'splice: {name} connects differently in the two DEFs')
                lines = wired[name]
                spliced.add(name)
            target.writelines(lines)
    if spliced != names:
        sys.exit(f'splice: not in {patched}: {" ".join(sorted(names - spliced))}')
    print(f'splice: {len(spliced)} nets wired from {scratch}')


if __name__ == '__main__':
    main()
