#!/usr/bin/env python3
import argparse

import lefdef

CHECK = 'check_channels'


def main():
    parser = argparse.ArgumentParser(description='Measures the channels between neighbouring tiles and the '
                                     'grid of their origins.')
    parser.add_argument('--def', dest='def_path', required=True, help='top DEF with the tiles placed')
    parser.add_argument('--lef', action='append', default=[], help='tile LEF and any other LEF')
    parser.add_argument('--tile', default='fjc_tile')
    parser.add_argument('--rows', type=int, default=2)
    parser.add_argument('--columns', type=int, default=8)
    parser.add_argument('--max-channel', type=float, default=10.0, help='um')
    parser.add_argument('--grid', type=float, default=1.728, help='tile origin grid, um')
    args = parser.parse_args()

    lef, design = lefdef.load(args.def_path, args.lef)
    array = lefdef.tile_array(design, lef, args.tile)
    macro = lef.macros[args.tile]
    problems = []

    # ARRAY SHAPE
    rows = 1 + max(row for row, _ in array)
    columns = 1 + max(column for _, column in array)
    if len(array) != args.rows * args.columns or rows != args.rows or columns != args.columns:
        problems.append(f'{len(array)} tiles in {rows} rows and {columns} columns, '
                        f'{args.rows} by {args.columns} expected')

    # ORIGIN GRID
    grid = design.dbu_of(args.grid)
    die_x, die_y = design.die[:2]
    off_grid = []
    for tile in array.values():
        if (tile.x - die_x) % grid or (tile.y - die_y) % grid:
            off_grid.append(tile)
            problems.append(f'{tile.name} origin ({design.um(tile.x):.3f}, {design.um(tile.y):.3f}) '
                            f'is off the {args.grid} um grid')

    # CHANNELS
    channels = []
    for (row, column), tile in sorted(array.items()):
        box = design.box(tile, macro)
        east = array.get((row, column + 1))
        if east:
            channels.append((design.box(east, macro)[0] - box[2], f'{tile.name} to {east.name}'))
        north = array.get((row + 1, column))
        if north:
            channels.append((design.box(north, macro)[1] - box[3], f'{tile.name} to {north.name}'))
    if not channels:
        raise lefdef.CannotRun('no two tiles are neighbours')
    limit = design.dbu_of(args.max_channel)
    for gap, where in channels:
        if gap > limit:
            problems.append(f'channel {where} is {design.um(gap):.3f} um')
        elif gap < 0:
            problems.append(f'{where} overlap by {design.um(-gap):.3f} um')

    widths = sorted({design.um(gap) for gap, _ in channels})
    print('channel widths: ' + ', '.join(f'{width:.3f}' for width in widths) + ' um')
    for line in problems[:40]:
        print(line)
    print(f'FIGURE tiles {len(array)}')
    print(f'FIGURE max_channel_um {max(widths):.3f}')
    print(f'FIGURE min_channel_um {min(widths):.3f}')
    print(f'FIGURE off_grid_tiles {len(off_grid)}')
    if problems:
        print(f'FAIL {CHECK}: {len(problems)} problems in the tile array')
        return 1
    print(f'PASS {CHECK}: {len(channels)} channels of at most {args.max_channel} um, '
          f'every origin on the {args.grid} um grid')
    return 0


if __name__ == '__main__':
    lefdef.run(CHECK, main)
