#!/usr/bin/env python3
import argparse
import re

import lefdef

CHECK = 'check_slvt'
STANDARD_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
DECLARATION = re.compile(r'^(input|output|inout|wire|tri|supply0|supply1|assign|reg|parameter|localparam|defparam)\b')
INSTANCE = re.compile(r'^([A-Za-z_][\w$]*)\s*(?:#\s*\(.*\)\s*)?([A-Za-z_][\w$]*|ESCAPED)\s*(\[[^\]]*\]\s*)?\(', re.S)


def netlist_masters(path):
    """Leaf cell of every instance under the top module of a structural netlist."""
    text = lefdef.read_text(path)
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    text = re.sub(r'\\\S+', 'ESCAPED', text)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.S):
        body = match.group(2).split(';', 1)[1] if ';' in match.group(2) else ''
        instances = []
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise lefdef.CannotRun(f'{path}: unreadable statement in module {match.group(1)}: '
                                       f'{statement[:60]}')
            instances.append(instance.group(1))
        modules[match.group(1)] = instances
    if not modules:
        raise lefdef.CannotRun(f'{path}: no module')
    used = {master for instances in modules.values() for master in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise lefdef.CannotRun(f'{path}: {len(tops)} top modules')

    counts = {}

    def walk(module):
        for master in modules[module]:
            if master in modules:
                walk(master)
            else:
                counts[master] = counts.get(master, 0) + 1

    walk(tops[0])
    return counts


def def_masters(path):
    counts = {}
    for component in lefdef.read_def(path).components.values():
        counts[component.master] = counts.get(component.master, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description='Share of SLVT cells among the standard cells of one level.')
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument('--netlist', help='structural Verilog of the level')
    source.add_argument('--def', dest='def_path', help='DEF of the level')
    parser.add_argument('--max', type=float, default=28.0, help='largest SLVT share, percent')
    args = parser.parse_args()

    counts = netlist_masters(args.netlist) if args.netlist else def_masters(args.def_path)

    # Fill, decap and tap cells carry no logic and would dilute the share, so they are left out.
    cells = {master: n for master, n in counts.items()
             if STANDARD_CELL.search(master) and not lefdef.PHYSICAL_ONLY.match(master)
             and not master.startswith('TAPCELL')}
    total = sum(cells.values())
    if not total:
        raise lefdef.CannotRun('no standard cells found')
    slvt = sum(n for master, n in cells.items() if master.endswith('_SL'))
    share = 100.0 * slvt / total
    by_vt = {vt: sum(n for master, n in cells.items() if master.endswith('_' + vt)) for vt in ('L', 'R', 'SL')}
    others = sum(counts.values()) - sum(cells.values())
    print(f'cells by threshold: LVT {by_vt["L"]}, RVT {by_vt["R"]}, SLVT {by_vt["SL"]}, '
          f'and {others} blocks, macros, taps and fill cells not counted')
    print(f'FIGURE cells {total}')
    print(f'FIGURE slvt_cells {slvt}')
    print(f'FIGURE slvt_pct {share:.2f}')
    if share > args.max:
        print(f'FAIL {CHECK}: {share:.2f}% SLVT, over {args.max}%')
        return 1
    print(f'PASS {CHECK}: {share:.2f}% SLVT, at most {args.max}%')
    return 0


if __name__ == '__main__':
    lefdef.run(CHECK, main)
