#!/usr/bin/env python3
import argparse

import lefdef

CHECK = 'check_utilization'
TARGETS = {'tile': 68.0, 'top': 62.0}


def cell_area(design, lef, components):
    return sum(design.dbu_of(lef.macros[c.master].width) * design.dbu_of(lef.macros[c.master].height)
               for c in components)


def main():
    parser = argparse.ArgumentParser(description='Utilization of a tile core, or of the top region west of '
                                     'the tiles.')
    parser.add_argument('--level', choices=sorted(TARGETS), required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', default=[], help='tile LEF and any other LEF')
    parser.add_argument('--tile', default='fjc_tile')
    parser.add_argument('--target', type=float, help='percent, 68 for the tile and 62 for the top by default')
    parser.add_argument('--window', type=float, default=3.0, help='allowed distance from the target, points')
    parser.add_argument('--halo', type=float, default=0.54,
                        help='keep-out around a macro whose DEF gives it no halo, um')
    parser.add_argument('--region', type=float, nargs=4, metavar=('X0', 'Y0', 'X1', 'Y1'),
                        help='top region in um, instead of the core west of column 0')
    args = parser.parse_args()
    target = TARGETS[args.level] if args.target is None else args.target

    lef, design = lefdef.load(args.def_path, args.lef)
    if not design.row_boxes:
        raise lefdef.CannotRun('the DEF has no rows')
    core = (min(r[0] for r in design.row_boxes), min(r[1] for r in design.row_boxes),
            max(r[2] for r in design.row_boxes), max(r[3] for r in design.row_boxes))
    cells = [c for c in design.components.values()
             if lef.macros[c.master].cls == 'CORE' and not lefdef.PHYSICAL_ONLY.match(c.master)]

    if args.level == 'tile':
        # Cells and taps over the core, the core being the extent of the rows.
        area = cell_area(design, lef, cells)
        free = lefdef.rect_area(core)
        print(f'core {design.um(core[2] - core[0]):.3f} x {design.um(core[3] - core[1]):.3f} um, '
              f'{len(cells)} cells and taps')
    else:
        # The top's own cells in the core west of column 0, over that region less the macros and their
        # halos. Cells in the channels and in the strips beside the tiles are repeaters and port buffers
        # and are left out.
        if args.region:
            region = tuple(design.dbu_of(v) for v in args.region)
        else:
            tiles = [design.box(t, lef.macros[args.tile])
                     for t in lefdef.tile_array(design, lef, args.tile).values()]
            region = (core[0], core[1], min(t[0] for t in tiles), core[3])
        if lefdef.rect_area(region) == 0:
            raise lefdef.CannotRun('the top region is empty')
        keepouts = []
        for component in design.components.values():
            macro = lef.macros[component.master]
            if macro.cls == 'BLOCK' and component.master != args.tile:
                x0, y0, x1, y1 = design.box(component, macro)
                left, bottom, right, top = component.halo or (design.dbu_of(args.halo),) * 4
                keepouts.append(lefdef.intersect((x0 - left, y0 - bottom, x1 + right, y1 + top), region))
        inside = []
        for component in cells:
            x0, y0, x1, y1 = design.box(component, lef.macros[component.master])
            if region[0] <= (x0 + x1) / 2 < region[2] and region[1] <= (y0 + y1) / 2 < region[3]:
                inside.append(component)
        area = cell_area(design, lef, inside)
        free = lefdef.rect_area(region) - lefdef.union_area(keepouts)
        print(f'top region ({", ".join(f"{design.um(v):.3f}" for v in region)}) um, {len(keepouts)} macros '
              f'with their halos, free area {free / design.dbu ** 2:.1f} um2')
        print(f'{len(inside)} cells in the region, {len(cells) - len(inside)} in the channels and strips')
        if free <= 0:
            raise lefdef.CannotRun('the macros and halos fill the top region')

    utilization = 100.0 * area / free
    print(f'cell area {area / design.dbu ** 2:.1f} um2')
    print(f'FIGURE utilization_pct {utilization:.2f}')
    if abs(utilization - target) > args.window:
        print(f'FAIL {CHECK}: {args.level} utilization {utilization:.2f}%, outside {target} +/- {args.window}')
        return 1
    print(f'PASS {CHECK}: {args.level} utilization {utilization:.2f}%, within {target} +/- {args.window}')
    return 0


if __name__ == '__main__':
    lefdef.run(CHECK, main)
