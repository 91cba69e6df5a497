#!/usr/bin/env python3
"""Table macros of the long-table derivative by data flow: bank 0's and bank 1's macro m as one
facing pair (bank 0 west, pins east; bank 1 east, pins west), pairs 0 to 2 in the south macro
row, 4 and 3 in the middle row and 5 to 7 in the north row, each row from the west."""
import argparse
import os
import re
import sys

import lefdef
from check_floorplan import pins_face

CHECK = 'check_bank_pairs'
BANK_MACROS = 8
ROWS = {'south': [0, 1, 2], 'middle': [4, 3], 'north': [5, 6, 7]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', default=[], help='LEF of the macros and any block')
    parser.add_argument('--master', default='fakeregfile_128x64', help='the table macro')
    args = parser.parse_args()
    for path in [args.def_path] + args.lef:
        if not os.path.isfile(path):
            print(f'{CHECK} cannot run: {path} is missing')
            return 2

    lef, design = lefdef.load(args.def_path, args.lef)
    problems = []
    macros = {}
    for component in design.components.values():
        if component.master != args.master:
            continue
        found = re.search(r'u_ram_(\d+)', component.name)
        if not found:
            problems.append(f'macro {component.name} has no index in its name')
            continue
        macros[int(found.group(1))] = component
    if sorted(macros) != list(range(2 * BANK_MACROS)):
        problems.append(f'macros {sorted(macros)} found, 0 to {2 * BANK_MACROS - 1} expected')
        for line in problems:
            print(line)
        print(f'FAIL {CHECK}: {len(problems)} problems')
        return 1

    # ROWS BY HEIGHT
    master = lef.macros[args.master]
    heights = lefdef.cluster([c.y for c in macros.values()], design.dbu_of(master.height) // 2)
    order = sorted(set(heights.values()))
    if len(order) != len(ROWS):
        problems.append(f'{len(order)} macro rows, {len(ROWS)} expected')
    names = dict(zip(['south', 'middle', 'north'], order))

    misplaced = 0
    for row, pairs in ROWS.items():
        line = sorted((c for c in macros.values() if heights[c.y] == names.get(row)), key=lambda c: c.x)
        expected = [macros[m + bank * BANK_MACROS] for m in pairs for bank in (0, 1)]
        if [c.name for c in line] != [c.name for c in expected]:
            misplaced += 1
            problems.append(f'{row} row holds {", ".join(c.name for c in line)} from the west, '
                            f'{", ".join(c.name for c in expected)} expected')
        for m in pairs:
            west, east = macros[m], macros[m + BANK_MACROS]
            faces = (pins_face(design, west, master), pins_face(design, east, master))
            if faces != ('east', 'west'):
                misplaced += 1
                problems.append(f'pair {m}: {west.name} and {east.name} have pins on the {faces[0]} and '
                                f'{faces[1]} edges, east and west expected')

    for line in problems:
        print(line)
    print(f'FIGURE bank_pairs_misplaced {misplaced}')
    if problems:
        print(f'FAIL {CHECK}: {len(problems)} problems')
        return 1
    print(f'PASS {CHECK}: sixteen macros in eight bank pairs, each beside the tile row that it serves')
    return 0


if __name__ == '__main__':
    sys.exit(main())
