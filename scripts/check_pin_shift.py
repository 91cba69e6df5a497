#!/usr/bin/env python3
"""Pins of a derivative against the block's: the same sequence on every edge, west and east
pins at the block's offsets, and south and north pins moved east by the widening."""
import argparse
import csv
import os
import sys

CHECK = 'pin_shift'


def read_pins(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith('#')]
    return list(csv.DictReader(rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--reference', required=True, help="the block's pin order CSV")
    parser.add_argument('--pins', required=True, help="the derivative's pin order CSV")
    parser.add_argument('--shift', type=float, required=True, help='widening of the region, um')
    parser.add_argument('--free', nargs='*', default=[], help='pins whose offset the derivative sets anew')
    parser.add_argument('--tolerance', type=float, default=0.0005, help='um')
    args = parser.parse_args()
    for path in (args.reference, args.pins):
        if not os.path.isfile(path):
            print(f'{CHECK} cannot run: {path} is missing')
            return 2

    reference = read_pins(args.reference)
    pins = read_pins(args.pins)
    problems = []
    if not reference or not pins:
        problems.append('a pin order file holds no pins')

    sequence = [(row['edge'], row['position'], row['name'], row['direction'], row['layer']) for row in reference]
    derived = [(row['edge'], row['position'], row['name'], row['direction'], row['layer']) for row in pins]
    if sequence != derived:
        changed = sum(1 for old, new in zip(sequence, derived) if old != new) + abs(len(sequence) - len(derived))
        problems.append(f'{changed} pins differ in edge, position, name, direction or layer')

    moved = 0
    for old, new in zip(reference, pins):
        if old['name'] != new['name'] or old['name'] in args.free:
            continue
        expected = float(old['offset_um']) + (args.shift if old['edge'] in ('south', 'north') else 0.0)
        if abs(float(new['offset_um']) - expected) > args.tolerance:
            moved += 1
            if moved <= 5:
                problems.append(f"{new['name']} on the {new['edge']} edge at {new['offset_um']} um, {expected:.3f} expected")
        if old['width_um'] != new['width_um']:
            problems.append(f"{new['name']} is {new['width_um']} um wide, {old['width_um']} in the block")

    print(f'FIGURE pins {len(pins)}')
    print(f'FIGURE pins_off_place {moved}')
    if problems:
        for problem in problems:
            print(f'  {problem}')
        print(f'FAIL {CHECK}: {len(problems)} problems')
        return 1
    print(f'PASS {CHECK}: {len(pins)} pins in the block\'s order, south and north moved by {args.shift} um')
    return 0


if __name__ == '__main__':
    sys.exit(main())
