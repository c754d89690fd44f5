#!/usr/bin/env python3
# ----------------------------------------------------------------
# routing_changes.py    Nets whose routing a metal change moved
# ----------------------------------------------------------------
"""Usage: routing_changes.py BASE.def CHANGED.def

Compares the regular nets of two DEF files. A net of the base whose
connections changed was rewired by the change; one with the same
connections and other wires was routed again by the router.
"""
import re
import sys

NET = re.compile(r'^\s*- (\S+)(.*?);\s*$', re.M | re.S)


def read_nets(path):
    with open(path) as stream:
        text = stream.read()
    start = re.search(r'^NETS \d+ ;', text, re.M)
    end = re.search(r'^END NETS', text, re.M)
    if not start or not end:
        raise SystemExit(f'FAIL  {path}: no NETS section')
    nets = {}
    for match in NET.finditer(text, start.end(), end.start()):
        body = match.group(2)
        split = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)', body)
        pins = body[:split.start()] if split else body
        wires = body[split.start():] if split else ''
        connections = tuple(sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', pins)))
        nets[match.group(1)] = (connections, ' '.join(wires.split()))
    return nets


def read_places(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    start = re.search(r'^COMPONENTS \d+ ;', text, re.M)
    end = re.search(r'^END COMPONENTS', text, re.M)
    places = {}
    for match in re.finditer(r'^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)',
                             text[start.end():end.start()], re.M):
        places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places, units


def points(wires):
    return {(int(x), int(y)) for x, y in re.findall(r'\( (-?\d+) (-?\d+)', wires)}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base = read_nets(sys.argv[1])
    changed = read_nets(sys.argv[2])

    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    rewired = []
    rerouted = []
    for name in sorted(set(base) & set(changed)):
        if base[name][0] != changed[name][0]:
            rewired.append(name)
        elif base[name][1] != changed[name][1]:
            rerouted.append(name)

    # The cells on the new nets mark where the change lies. A net routed
    # again counts as beside it when a moved point lies within 50 um.
    places, units = read_places(sys.argv[2])
    marks = [places[cell] for name in added for cell, pin in changed[name][0] if cell in places]
    beside = []
    for name in rerouted:
        moved = points(base[name][1]) ^ points(changed[name][1])
        if marks and moved and min(abs(x - mx) + abs(y - my) for x, y in moved for mx, my in marks) <= 50 * units:
            beside.append(name)

    print(f'nets in the base         {len(base)}')
    print(f'nets added               {len(added)}  {" ".join(added)}')
    print(f'nets removed             {len(removed)}  {" ".join(removed)}')
    print(f'nets rewired             {len(rewired)}  {" ".join(rewired)}')
    print(f'nets routed again        {len(rerouted)}  {" ".join(rerouted)}')
    print(f'  beside the new cells   {len(beside)}  {" ".join(beside)}')
    print(f'  away from them         {len(rerouted) - len(beside)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
