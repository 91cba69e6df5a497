#!/usr/bin/env python3
import argparse
import re

import lefdef

CHECK = 'check_pin_alignment'
REPEATER = re.compile(r'^(BUF|INV|HB)')

# PARTNER PINS
# (pin on the east edge of the west tile, its partner on the west edge of the east tile)
EAST_WEST = [('xe_out', 'xw_in'), ('xe_in', 'xw_out'), ('dly_out', 'dly_in'), ('scan_out', 'scan_in')]
# (pin on the north edge of the south tile, its partner on the south edge of the north tile)
NORTH_SOUTH = [('ft_out', 'adc_data'), ('out_data', 'ft_in'), ('xn_out', 'xs_in'), ('xn_in', 'xs_out')]


def bits(macro, base):
    found = {}
    for name in macro.pins:
        pin_base, index = lefdef.split_bus(name)
        if pin_base == base:
            found[index] = name
    return found


def partner_pairs(macro):
    """Pin name pairs that must agree, with the axis that carries their track."""
    pairs = []
    for rules, axis in ((EAST_WEST, 'Y'), (NORTH_SOUTH, 'X')):
        for first, second in rules:
            first_bits, second_bits = bits(macro, first), bits(macro, second)
            for index in sorted(set(first_bits) & set(second_bits), key=lambda v: -1 if v is None else v):
                pairs.append((first_bits[index], second_bits[index], axis))
    return pairs


def track_of(shapes, axis):
    """Layers of a pin and twice the centre of its shapes across the track direction."""
    layers = tuple(sorted({shape[0] for shape in shapes}))
    if axis == 'Y':
        doubled = {shape[2] + shape[4] for shape in shapes}
    else:
        doubled = {shape[1] + shape[3] for shape in shapes}
    return layers, doubled


def on_track(design, layer, axis, doubled):
    grids = design.tracks.get((layer, axis))
    if not grids:
        return None
    return any((value - 2 * start) % (2 * step) == 0 for start, _, step in grids for value in doubled)


def describe(design, instance, pin, layers, doubled, axis):
    where = ' '.join(f'{value / 2 / design.dbu:.3f}' for value in sorted(doubled))
    return f'{instance}/{pin} ({",".join(layers)} {axis.lower()} {where})'


def compare(design, lef, master, neighbours):
    macro = lef.macros[master]
    pairs = partner_pairs(macro)
    misaligned = []
    off_track = 0
    checked = []
    for west_or_south, east_or_north, horizontal in neighbours:
        for first, second, axis in pairs:
            if (axis == 'Y') != horizontal:
                continue
            near = track_of(design.instance_shapes(west_or_south, macro, first), axis)
            far = track_of(design.instance_shapes(east_or_north, macro, second), axis)
            checked.append(((west_or_south.name, first), (east_or_north.name, second)))
            problem = None
            if near[0] != far[0] or len(near[0]) != 1:
                problem = 'layer'
            elif near[1] != far[1] or len(near[1]) != 1:
                problem = 'track'
            elif on_track(design, near[0][0], axis, near[1]) is False:
                problem = 'off the top tracks'
                off_track += 1
            if problem:
                misaligned.append(f'{problem}: {describe(design, west_or_south.name, first, *near, axis)}'
                                  f' -> {describe(design, east_or_north.name, second, *far, axis)}')
    return checked, misaligned, off_track


def placed_neighbours(array):
    neighbours = []
    for (row, column), tile in array.items():
        if (row, column + 1) in array:
            neighbours.append((tile, array[(row, column + 1)], True))
        if (row + 1, column) in array:
            neighbours.append((tile, array[(row + 1, column)], False))
    return neighbours


def assumed_neighbours(args, lef):
    design = lefdef.Design('assumed placement')
    design.dbu = lef.dbu or 1000
    grid = design.dbu_of(args.grid)
    off_grid = [f'{name} {pitch} um is off the {args.grid} um origin grid'
                for name, pitch in (('column pitch', args.column_pitch), ('row pitch', args.row_pitch))
                if design.dbu_of(pitch) % grid]
    tiles = {}
    for name, x, y in (('origin', 0, 0), ('east', args.column_pitch, 0), ('north', 0, args.row_pitch)):
        tiles[name] = lefdef.Component(name, args.tile)
        tiles[name].x, tiles[name].y = design.dbu_of(x), design.dbu_of(y)
        tiles[name].status = 'PLACED'
    if args.tracks_def:
        tracks_design = lefdef.read_def(args.tracks_def)
        x0, y0 = tracks_design.die[:2]
        for (layer, axis), grids in tracks_design.tracks.items():
            shift = x0 if axis == 'X' else y0
            design.tracks[(layer, axis)] = [(start - shift, count, step) for start, count, step in grids]
    neighbours = [(tiles['origin'], tiles['east'], True), (tiles['origin'], tiles['north'], False)]
    return design, neighbours, off_grid


def connections(design, lef, macro, array):
    """Tile input pins reached from each tile output pin, directly or through repeaters of the top."""
    net_of = {}
    for net, pins in design.nets.items():
        for pin in pins:
            net_of[pin] = net
    tiles = {tile.name for tile in array.values()}
    reached = {}
    for tile in tiles:
        for name, pin in macro.pins.items():
            if pin.direction != 'OUTPUT' or (tile, name) not in net_of:
                continue
            sinks = []
            frontier = [(net_of[(tile, name)], 0)]
            while frontier:
                net, repeaters = frontier.pop()
                for instance, sink in design.nets[net]:
                    if instance in tiles and (instance, sink) != (tile, name):
                        sinks.append(((instance, sink), net, repeaters))
                    elif instance != 'PIN' and instance not in tiles and REPEATER.match(
                            design.components[instance].master) and sink == 'A' and repeaters < 8:
                        outputs = lef.macros[design.components[instance].master].outputs()
                        following = net_of.get((instance, outputs[0].name)) if len(outputs) == 1 else None
                        if following:
                            frontier.append((following, repeaters + 1))
            reached[(tile, name)] = sinks
    return reached


def joined(design, lef, macro, array, checked):
    """Pairs that nothing joins, pairs joined through repeaters, and tile-to-tile connections that are no pair."""
    reached = connections(design, lef, macro, array)
    expected = {frozenset(pair) for pair in checked}
    unjoined = []
    repeated = 0
    for first, second in checked:
        found = [r for r in reached.get(first, []) + reached.get(second, []) if r[0] in (first, second)]
        if not found:
            unjoined.append((first, second))
        elif found[0][2]:
            repeated += 1
    unplanned = [(net, driver, sink) for driver, sinks in reached.items() for sink, net, _ in sinks
                 if frozenset((driver, sink)) not in expected]
    return unjoined, repeated, unplanned


def main():
    parser = argparse.ArgumentParser(description='Counts inter-tile and feedthrough pins off their partner\'s '
                                     'layer and track.')
    parser.add_argument('--def', dest='def_path', help='top DEF with the tiles placed')
    parser.add_argument('--lef', action='append', default=[], help='tile LEF and any other LEF')
    parser.add_argument('--tile', default='fjc_tile')
    parser.add_argument('--column-pitch', type=float, help='um, without --def')
    parser.add_argument('--row-pitch', type=float, help='um, without --def')
    parser.add_argument('--grid', type=float, default=1.728, help='tile origin grid, um')
    parser.add_argument('--tracks-def', help='DEF whose TRACKS the pins must sit on, without --def')
    args = parser.parse_args()

    off_grid = []
    if args.def_path:
        lef, design = lefdef.load(args.def_path, args.lef, nets=True)
        array = lefdef.tile_array(design, lef, args.tile)
        neighbours = placed_neighbours(array)
        print(f'tiles {len(array)}, neighbouring pairs {len(neighbours)}')
    else:
        if args.column_pitch is None or args.row_pitch is None:
            raise lefdef.CannotRun('without --def, --column-pitch and --row-pitch are needed')
        lef = lefdef.read_lef(args.lef)
        if args.tile not in lef.macros:
            raise lefdef.CannotRun(f'no macro {args.tile} in {", ".join(args.lef)}')
        design, neighbours, off_grid = assumed_neighbours(args, lef)
        print(f'assumed placement: column pitch {args.column_pitch} um, row pitch {args.row_pitch} um')

    checked, misaligned, off_track = compare(design, lef, args.tile, neighbours)
    if not checked:
        raise lefdef.CannotRun(f'{args.tile} has no partner pins to compare')
    if not design.tracks:
        print('note: no track grid was given, so only the partners were compared with each other')
    for line in misaligned[:40]:
        print(line)
    if len(misaligned) > 40:
        print(f'... and {len(misaligned) - 40} more')

    for line in off_grid:
        print(line)
    problems = len(misaligned) + len(off_grid)
    print(f'FIGURE connections_checked {len(checked)}')
    print(f'FIGURE misaligned_pins {len(misaligned)}')
    if not args.def_path:
        print(f'FIGURE off_grid_pitches {len(off_grid)}')
    if args.def_path:
        if design.nets:
            unjoined, repeated, unplanned = joined(design, lef, lef.macros[args.tile], array, checked)
            for first, second in unjoined[:10]:
                print(f'not joined: {"/".join(first)} and {"/".join(second)}')
            for net, driver, sink in unplanned[:10]:
                print(f'not a partner pair: net {net} joins {"/".join(driver)} and {"/".join(sink)}')
            print(f'FIGURE unjoined_pairs {len(unjoined)}')
            print(f'FIGURE pairs_through_repeaters {repeated}')
            print(f'FIGURE unplanned_connections {len(unplanned)}')
            problems += len(unjoined) + len(unplanned)
        else:
            print('note: the DEF has no nets, so the pairs were taken from the placement alone')

    if problems:
        print(f'FAIL {CHECK}: {len(misaligned)} of {len(checked)} connections have pins off their partner\'s '
              f'layer or track ({off_track} off the top tracks), {problems - len(misaligned)} other problems')
        return 1
    print(f'PASS {CHECK}: {len(checked)} connections, every pin on its partner\'s layer and track')
    return 0


if __name__ == '__main__':
    lefdef.run(CHECK, main)
