#!/usr/bin/env python3
import argparse
import re

import lefdef

CHECK = 'check_floorplan'

# PORT GROUPS BY EDGE
TILE_SIDES = {
    'west': ['clk', 'rst_n', 'blk_valid', 'tile_index', 'dly_in', 'xw_in', 'xw_out', 'scan_en', 'test_mode',
             'scan_in'],
    'east': ['dly_out', 'xe_in', 'xe_out', 'scan_out'],
    'south': ['adc_data', 'ft_in', 'xs_in', 'xs_out'],
    'north': ['ft_out', 'out_data', 'out_valid', 'xn_in', 'xn_out'],
}
TOP_SIDES = {
    'west': ['clk', 'rst_n', 'pclk', 'presetn', 'dly_valid', 'dly_word', 'dly_sync', 'apb_*', 'scan_en',
             'test_mode', 'scan_in'],
    'east': ['scan_out'],
    'south': ['adc_valid', 'adc_data'],
    'north': ['out_valid', 'out_data'],
}
SIDE_LAYERS = {'west': {'M4', 'M6'}, 'east': {'M4', 'M6'}, 'south': {'M5'}, 'north': {'M5'}}

LEVELS = {
    'tile': {'sides': TILE_SIDES, 'signal_top': 'M6', 'supply_layer': 'M6', 'scan_ports': 4, 'macros': 0},
    'top': {'sides': TOP_SIDES, 'signal_top': 'M7', 'supply_layer': 'M9', 'scan_ports': 13, 'macros': 8},
}
MID_HEIGHT_PINS = ['clk', 'rst_n', 'blk_valid']
SAMPLES_PER_TILE = 3
SAMPLE_BITS = 16
RESULT_BITS = 20
PLACEMENT_ORIENTS = {'N', 'FN'}                  # R0 and MY
RELAY = re.compile(r'^(BUF|INV|HB|DHL|DLL)')


def group_of(name, sides):
    base, _ = lefdef.split_bus(name)
    for side, groups in sides.items():
        for group in groups:
            if base == group or (group.endswith('*') and base.startswith(group[:-1])):
                return side
    return None


def bounding(shapes):
    return (min(s[1] for s in shapes), min(s[2] for s in shapes),
            max(s[3] for s in shapes), max(s[4] for s in shapes))


def edge_of(design, box):
    distances = {'west': box[0] - design.die[0], 'south': box[1] - design.die[1],
                 'east': design.die[2] - box[2], 'north': design.die[3] - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] == 0 else None


def check_pins(design, level, args, problems):
    sides = LEVELS[level]['sides']
    signals = [p for p in design.pins.values() if p.use not in ('POWER', 'GROUND')]
    wrong_side = 0
    wrong_layer = 0
    for pin in sorted(signals, key=lambda p: p.name):
        expected = group_of(pin.name, sides)
        if expected is None:
            problems.append(f'pin {pin.name} belongs to no port group')
            wrong_side += 1
            continue
        if not pin.placed:
            problems.append(f'pin {pin.name} is not placed')
            wrong_side += 1
            continue
        side = edge_of(design, bounding(pin.shapes))
        if side != expected:
            problems.append(f'pin {pin.name} is on the {side or "no"} edge, {expected} expected')
            wrong_side += 1
        layers = {shape[0] for shape in pin.shapes}
        if not layers <= SIDE_LAYERS[expected]:
            problems.append(f'pin {pin.name} on {",".join(sorted(layers))}, '
                            f'{" or ".join(sorted(SIDE_LAYERS[expected]))} expected')
            wrong_layer += 1
    print(f'FIGURE signal_pins {len(signals)}')
    print(f'FIGURE pins_wrong_side {wrong_side}')
    print(f'FIGURE pins_wrong_layer {wrong_layer}')

    if level == 'tile':
        middle = (design.die[1] + design.die[3]) / 2
        for name in MID_HEIGHT_PINS:
            pin = design.pins.get(name)
            if pin is None or not pin.placed:
                problems.append(f'pin {name} is missing')
                continue
            box = bounding(pin.shapes)
            offset = abs((box[1] + box[3]) / 2 - middle)
            if offset > design.dbu_of(args.mid_window):
                problems.append(f'pin {name} is {design.um(offset):.3f} um from mid height')

    supplies = [p for p in design.pins.values() if p.use in ('POWER', 'GROUND')]
    layer = LEVELS[level]['supply_layer']
    if not supplies:
        problems.append('no supply pins')
    for pin in supplies:
        layers = {shape[0] for shape in pin.shapes}
        if layers != {layer}:
            problems.append(f'supply pin {pin.name} on {",".join(sorted(layers)) or "nothing"}, {layer} expected')


def check_columns(design, lef, args, problems):
    """ADC ports under the column whose tiles take them, output ports over the column that drives them."""
    try:
        array = lefdef.tile_array(design, lef, args.tile)
    except lefdef.CannotRun as error:
        problems.append(str(error))
        return
    macro = lef.macros[args.tile]
    tiles = len(array)
    spans = {column: design.box(tile, macro)[0::2] for (row, column), tile in array.items() if row == 0}
    outside = 0
    for pin in design.pins.values():
        base, index = lefdef.split_bus(pin.name)
        width = {'adc_data': SAMPLE_BITS, 'out_data': RESULT_BITS}.get(base)
        if width is None or index is None or not pin.placed:
            continue
        tile = index // width // SAMPLES_PER_TILE
        column = tile if tile < tiles // 2 else tiles - 1 - tile
        box = bounding(pin.shapes)
        span = spans.get(column)
        if span is None or not (span[0] <= box[0] and box[2] <= span[1]):
            problems.append(f'pin {pin.name} is not within column {column}')
            outside += 1
    print(f'FIGURE pins_outside_column {outside}')


def pins_face(design, component, macro):
    """Edge of the placed macro that its signal pins are on."""
    box = design.box(component, macro)
    centres = []
    for name, pin in macro.pins.items():
        if pin.use == 'SIGNAL' and pin.shapes:
            shapes = design.instance_shapes(component, macro, name)
            centres += [(s[1] + s[3]) / 2 for s in shapes]
    if not centres:
        return None
    mean = sum(centres) / len(centres)
    return 'west' if mean - box[0] < box[2] - mean else 'east'


def check_macros(design, lef, level, args, problems):
    macros = [c for c in design.components.values()
              if lef.macros[c.master].cls == 'BLOCK' and c.master != args.tile]
    expected = LEVELS[level]['macros'] if args.macros is None else args.macros
    print(f'FIGURE macros {len(macros)}')
    if len(macros) != expected:
        problems.append(f'{len(macros)} macros, {expected} expected')
    if not macros:
        return

    # ORIENTATION AND FACING PAIRS
    wrong_orient = [m for m in macros if m.orient not in PLACEMENT_ORIENTS]
    for component in wrong_orient:
        problems.append(f'macro {component.name} is placed {component.orient}, R0 (N) or MY (FN) expected')
    rows = lefdef.cluster([m.y for m in macros], design.dbu_of(min(lef.macros[m.master].height for m in macros)) // 2)
    not_facing = 0
    for row in sorted(set(rows.values())):
        line = sorted((m for m in macros if rows[m.y] == row), key=lambda m: m.x)
        # A row pairs its macros from the west. A last macro without a partner must turn its
        # pins east, to the cells, since its west side is a partner's back.
        if len(line) % 2:
            lone = line[-1]
            face = pins_face(design, lone, lef.macros[lone.master])
            if face != 'east':
                problems.append(f'macro {lone.name} stands alone at the east end of its row with pins on '
                                f'the {face} edge, east expected')
                not_facing += 1
        for west, east in zip(line[0::2], line[1::2]):
            faces = (pins_face(design, west, lef.macros[west.master]), pins_face(design, east, lef.macros[east.master]))
            if faces != ('east', 'west'):
                problems.append(f'macros {west.name} and {east.name} do not face each other '
                                f'(pins on {faces[0]} and {faces[1]} edges)')
                not_facing += 1
    print(f'FIGURE macros_wrong_orientation {len(wrong_orient)}')
    print(f'FIGURE macro_pairs_not_facing {not_facing}')

    # KEEP-OUTS
    halo = design.dbu_of(args.halo)
    cells = [c for c in design.components.values() if lef.macros[c.master].cls == 'CORE']
    without = 0
    for component in macros:
        box = design.box(component, lef.macros[component.master])
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        ring = lefdef.rect_area(grown) - lefdef.rect_area(box)
        declared = component.halo is not None and min(component.halo) >= halo
        on_rows = sum(lefdef.rect_area(lefdef.intersect(r, grown)) - lefdef.rect_area(lefdef.intersect(r, box))
                      for r in design.row_boxes)
        blocked = (lefdef.union_area([lefdef.intersect(b, grown) for b in design.placement_blockages])
                   - lefdef.union_area([lefdef.intersect(b, box) for b in design.placement_blockages]))
        intruders = [c.name for c in cells
                     if lefdef.rect_area(lefdef.intersect(design.box(c, lef.macros[c.master]), grown)) > 0]
        if not (declared or on_rows == 0 or blocked >= ring) or intruders:
            without += 1
            detail = f'{len(intruders)} cells inside' if intruders else 'rows run into it'
            problems.append(f'macro {component.name} has no {args.halo} um keep-out ({detail})')
    print(f'FIGURE macros_without_keepout {without}')


def check_layers(design, lef, level, problems):
    top = lef.routing_index(LEVELS[level]['signal_top'])
    supply_top = lef.routing_index(LEVELS[level]['supply_layer'])
    signal_wired = [n for n, layers in design.net_wire_layers.items() if layers]
    high = [n for n in signal_wired if any(lef.routing_index(l) > top for l in design.net_wire_layers[n])]
    high_supply = [n for n, layers in design.special_wire_layers.items()
                   if any(lef.routing_index(l) > supply_top for l in layers)]
    for net in high[:10]:
        problems.append(f'net {net} is routed above {LEVELS[level]["signal_top"]}')
    for net in high_supply:
        problems.append(f'supply net {net} is routed above {LEVELS[level]["supply_layer"]}')
    if not signal_wired:
        print('note: the DEF has no routed signal wires, so only pins and supply wiring were held to the layers')
    print(f'FIGURE nets_above_top_layer {len(high) + len(high_supply)}')


def trace_chains(design, lef, tile):
    """Follows each scan input through flops, tiles, buffers and lockup latches to a scan output."""
    net_of = {}
    for net, pins in design.nets.items():
        for pin in pins:
            net_of[pin] = net

    def output_of(instance, pin):
        master = design.components[instance].master
        if master == tile:
            return f'scan_out[{lefdef.split_bus(pin)[1]}]'
        outputs = lef.macros[master].outputs()
        return outputs[0].name if len(outputs) == 1 else None

    def links(net):
        """Chain links reached from a net, directly or through relay cells only."""
        found = []
        frontier = [net]
        seen = {net}
        # The top's own chains cross the die to the east edge through a dozen repeaters.
        for _ in range(32):
            relays = []
            for current in frontier:
                for instance, pin in design.nets[current]:
                    if instance == 'PIN':
                        if lefdef.split_bus(pin)[0] == 'scan_out':
                            found.append((instance, pin))
                        continue
                    master = design.components[instance].master
                    if (master == tile and lefdef.split_bus(pin)[0] == 'scan_in') or pin == 'SI':
                        found.append((instance, pin))
                    elif RELAY.match(master) and pin in ('A', 'D'):
                        relays.append((instance, pin))
            if found:
                return found
            frontier = []
            for instance, pin in relays:
                following = net_of.get((instance, output_of(instance, pin)))
                if following is not None and following not in seen:
                    seen.add(following)
                    frontier.append(following)
        return found

    chains = []
    starts = sorted((p for p in design.pins if lefdef.split_bus(p)[0] == 'scan_in'),
                    key=lambda p: lefdef.split_bus(p)[1] or 0)
    for start in starts:
        net = net_of.get(('PIN', start))
        flops = 0
        blocks = 0
        seen = set()
        end = None
        reason = 'no net'
        while net is not None and net not in seen:
            seen.add(net)
            step = links(net)
            if len(step) != 1:
                reason = f'{len(step)} ways on from net {net}'
                break
            instance, pin = step[0]
            if instance == 'PIN':
                end = pin
                break
            output = output_of(instance, pin)
            flops += pin == 'SI'
            blocks += design.components[instance].master == tile
            net = net_of.get((instance, output))
            reason = f'{instance}/{output} drives nothing'
        chains.append((start, end, flops, blocks, reason))
    return chains


def check_scan(design, lef, level, args, problems):
    expected = LEVELS[level]['scan_ports']
    for base in ('scan_in', 'scan_out'):
        found = sum(1 for p in design.pins if lefdef.split_bus(p)[0] == base)
        if found != expected:
            problems.append(f'{found} {base} ports, {expected} expected')
    chains = trace_chains(design, lef, args.tile)
    complete = [c for c in chains if c[1]]
    for start, end, flops, blocks, reason in chains:
        through = f' and {blocks} tiles' if blocks else ''
        print(f'chain {start}: ' + (f'{flops} flops{through} to {end}' if end else f'open ({reason})'))
    print(f'FIGURE scan_ports {len(chains)}')
    print(f'FIGURE scan_chains {len(complete)}')
    if args.chains is not None and len(complete) != args.chains:
        problems.append(f'{len(complete)} complete scan chains, {args.chains} expected')


def main():
    parser = argparse.ArgumentParser(description='Holds a level\'s DEF to the floorplan: pin edges and layers, '
                                     'macro keep-outs and orientation, routing layers and scan ports.')
    parser.add_argument('--level', choices=sorted(LEVELS), required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', default=[], help='tile LEF and any other LEF')
    parser.add_argument('--tile', default='fjc_tile')
    parser.add_argument('--halo', type=float, default=0.54, help='least keep-out around each macro, um')
    parser.add_argument('--macros', type=int, help='number of macros, 8 at the top and none in the tile by default')
    parser.add_argument('--mid-window', type=float, default=2.0, help='tile clock and reset pins from mid height, um')
    parser.add_argument('--chains', type=int, help='complete scan chains required, once they are stitched')
    args = parser.parse_args()

    lef, design = lefdef.load(args.def_path, args.lef, nets=True)
    problems = []
    check_pins(design, args.level, args, problems)
    if args.level == 'top':
        check_columns(design, lef, args, problems)
    check_macros(design, lef, args.level, args, problems)
    check_layers(design, lef, args.level, problems)
    check_scan(design, lef, args.level, args, problems)

    for line in problems[:60]:
        print(line)
    if len(problems) > 60:
        print(f'... and {len(problems) - 60} more')
    print(f'FIGURE floorplan_problems {len(problems)}')
    if problems:
        print(f'FAIL {CHECK}: {len(problems)} problems in the {args.level} floorplan')
        return 1
    print(f'PASS {CHECK}: {args.level} pins, macros, layers and scan ports as planned')
    return 0


if __name__ == '__main__':
    lefdef.run(CHECK, main)
