#!/usr/bin/env python3
# ----------------------------------------------------------------
# swap_links.py    Wall bench with one tile's receive links swapped
# ----------------------------------------------------------------

import argparse
import re
import sys

WIRING = re.compile(r"(localparam logic \[31:0\] RX_SOURCE = 32'h)([0-9A-Fa-f]{4})_([0-9A-Fa-f]{4});")


def main():
    parser = argparse.ArgumentParser(description='Swap the west and east receive sources of one tile.')
    parser.add_argument('bench')
    parser.add_argument('output')
    parser.add_argument('tile', type=int)
    arguments = parser.parse_args()

    with open(arguments.bench) as handle:
        text = handle.read()
    found = WIRING.search(text)
    if found is None:
        print('FAIL receive wiring not found in %s' % arguments.bench)
        return 1

    wiring = int(found.group(2) + found.group(3), 16)
    west = 2 * arguments.tile
    east = west + 1
    west_source = (wiring >> (4 * west)) & 15
    east_source = (wiring >> (4 * east)) & 15
    if not (west_source & 8 and east_source & 8):
        print('FAIL tile %d is at an end of the wall' % arguments.tile)
        return 1

    # The west side takes what the east neighbour sends and the other way
    # round, so every send port still feeds one receive port.
    wiring &= ~(0xFF << (4 * west))
    wiring |= east_source << (4 * west) | west_source << (4 * east)
    swapped = '%08X' % wiring
    text = text[:found.start()] + found.group(1) + swapped[:4] + '_' + swapped[4:] + ';' + text[found.end():]

    with open(arguments.output, 'w') as handle:
        handle.write(text)
    print('tile %d receive wiring %s%s to %s_%s' % (arguments.tile, found.group(2), found.group(3),
                                                    swapped[:4], swapped[4:]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
