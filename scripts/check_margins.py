#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECK = 'margins'
RUNS = ('func_ss', 'func_ff', 'shift_ss', 'shift_ff')
ROW = re.compile(r'^   \* - (.+)\n     - (-?[\d.]+|n/a)\n     - (-?[\d.]+|n/a)$', re.M)


def cannot_run(message):
    print(f'CANNOT RUN {CHECK}: {message}')
    sys.exit(2)


def flat_figures(folder):
    figures = {}
    for run in RUNS:
        log = Path(folder) / run / 'flat_timing.log'
        if not log.is_file():
            cannot_run(f'{log} is missing')
        for kind in ('setup_slack', 'hold_slack'):
            match = re.search(rf'^FIGURE {run} {kind} (-?[\d.]+) ps$', log.read_text(), re.M)
            if not match:
                cannot_run(f'{log} gives no {kind}')
            figures[f'{run} {kind}'] = float(match.group(1))
    return figures


def tightest_classes(table):
    path = Path(table)
    if not path.is_file():
        cannot_run(f'{table} is missing')
    rows = ROW.findall(path.read_text())
    if not rows:
        cannot_run(f'{table} holds no class')
    result = {}
    for column, kind in ((1, 'setup'), (2, 'hold')):
        values = [(float(row[column]), row[0]) for row in rows if row[column] != 'n/a']
        result[f'tightest class {kind}'] = min(values)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference-flat', required=True, help='flat timing folder of the earlier release')
    parser.add_argument('--reference-table', required=True, help='boundary table of the earlier release')
    parser.add_argument('--flat', required=True, help='flat timing folder of the later release')
    parser.add_argument('--table', required=True, help='boundary table of the later release')
    args = parser.parse_args()

    before = flat_figures(args.reference_flat)
    after = flat_figures(args.flat)
    for key in before:
        print(f'run {key}: {after[key]:.1f} ps against {before[key]:.1f} ps')
    failures = 0
    for kind in ('setup_slack', 'hold_slack'):
        worst_before = min((value, key) for key, value in before.items() if key.endswith(kind))
        worst_after = min((value, key) for key, value in after.items() if key.endswith(kind))
        worse = worst_after[0] < worst_before[0]
        failures += worse
        print(f'{"FAIL" if worse else "ok"} worst {kind}: {worst_after[0]:.1f} ps ({worst_after[1].split()[0]}) '
              f'against {worst_before[0]:.1f} ps ({worst_before[1].split()[0]})')
    before_classes = tightest_classes(args.reference_table)
    after_classes = tightest_classes(args.table)
    for key, (value, name) in before_classes.items():
        new_value, new_name = after_classes[key]
        worse = new_value < value
        failures += worse
        print(f'{"FAIL" if worse else "ok"} {key}: {new_value:.1f} ps ({new_name}) against {value:.1f} ps ({name})')
    print(f'FIGURE margins_lost {failures}')
    if failures:
        print(f'FAIL {CHECK}: {failures} margins fell')
        sys.exit(1)
    print(f'PASS {CHECK}: no margin fell')


if __name__ == '__main__':
    main()
