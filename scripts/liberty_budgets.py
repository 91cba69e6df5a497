#!/usr/bin/env python3
"""The top's Liberty view against the port budgets of the specification.

For each interface of fjc_top and each corner (SS, FF), reads the worst setup and hold time at
its input pins and the longest and shortest clock-to-output delay at its output pins from the
top's timing view, evaluated at a 20 ps transition on the clock and data pins and the 3 fF load
of the constraints, and sets them beside the budget that the specification leaves outside the
block. The budgets count from the mean clock arrival at the block's registers (reference.txt
of the hand-off constraints, make handoff-sdc), so:

  input  setup margin = period - setup - (mean + outside max)
         hold margin  = mean + outside min - hold
  output setup margin = period + mean - outside max - clock-to-output max
         hold margin  = clock-to-output min - (mean + outside min)

Writes an reStructuredText table (doc/budgets_table.rst, committed; generated). Exit 0 when
every margin is at least zero, 1 when one is not, 2 when an input is missing or unreadable.
"""
import argparse
import os
import re
import sys

PCLK_PERIOD = 10000.0

# Core period and the core-clock budgets that differ by grade (ps).
GRADES = {
    "1.475": {"period": 677.9, "ADC bus": 270.0, "Delay word and strobe": 370.0, "Output bus": 305.0},
    "1.6": {"period": 625.0, "ADC bus": 249.0, "Delay word and strobe": 342.0, "Output bus": 282.0},
}
SLEW = 20.0
LOAD = 3.0

# Interface, direction, pin patterns, clock, outside max and min (ps), from the specification's
# port budgets as the functional constraints give them.
INTERFACES = [
    ("ADC bus", "in", [r"adc_valid", r"adc_data\[\d+\]"], "clk", 270.0, 0.0),
    ("Delay word and strobe", "in", [r"dly_valid", r"dly_word\[\d+\]", r"dly_sync"], "clk", 370.0, 0.0),
    ("Output bus", "out", [r"out_valid", r"out_data\[\d+\]"], "clk", 305.0, 0.0),
    ("APB inputs", "in", [r"apb_psel", r"apb_penable", r"apb_pwrite", r"apb_paddr\[\d+\]", r"apb_pwdata\[\d+\]"],
     "pclk", 5000.0, 0.0),
    ("APB outputs", "out", [r"apb_prdata\[\d+\]", r"apb_pready", r"apb_pslverr"], "pclk", 5000.0, 0.0),
    ("Scan inputs, chains 0-11 (functional mode)", "in", [r"scan_in\[(\d|1[01])\]"], "clk", 100.0, 0.0),
    ("Scan input, chain 12 (functional mode)", "in", [r"scan_in\[12\]"], "pclk", 100.0, 0.0),
    ("Scan outputs, chains 0-11 (functional mode)", "out", [r"scan_out\[(\d|1[01])\]"], "clk", 100.0, 0.0),
    ("Scan output, chain 12 (functional mode)", "out", [r"scan_out\[12\]"], "pclk", 100.0, 0.0),
]


class Unreadable(Exception):
    pass


def tokens(text):
    text = text.replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    """Liberty groups as nested dicts: {'type', 'args', 'attrs', 'groups'}."""
    toks = tokens(text)
    pos = 0

    def group(kind, args):
        nonlocal pos
        node = {"type": kind, "args": args, "attrs": {}, "groups": []}
        while pos < len(toks):
            tok = toks[pos]
            if tok == "}":
                pos += 1
                return node
            name = tok
            pos += 1
            if pos < len(toks) and toks[pos] == ":":
                pos += 1
                value = []
                while toks[pos] != ";":
                    value.append(toks[pos])
                    pos += 1
                pos += 1
                node["attrs"][name] = " ".join(value).strip('"')
            elif pos < len(toks) and toks[pos] == "(":
                pos += 1
                items = []
                while toks[pos] != ")":
                    if toks[pos] != ",":
                        items.append(toks[pos].strip('"'))
                    pos += 1
                pos += 1
                if pos < len(toks) and toks[pos] == "{":
                    pos += 1
                    node["groups"].append(group(name, items))
                else:
                    if pos < len(toks) and toks[pos] == ";":
                        pos += 1
                    node["attrs"].setdefault(name, items)
            else:
                if pos < len(toks) and toks[pos] == ";":
                    pos += 1
        return node

    root = group("root", [])
    libraries = [g for g in root["groups"] if g["type"] == "library"]
    if len(libraries) != 1:
        raise Unreadable("not one library group")
    return libraries[0]


def numbers(items):
    return [float(v) for item in items for v in item.split(",") if v.strip()]


def lookup(table, templates, point):
    """Bilinear interpolation of a table at {variable: value}."""
    template = templates.get(table["args"][0] if table["args"] else "", {})
    variables = [template.get("variable_1"), template.get("variable_2")]
    index_1 = numbers(table["attrs"].get("index_1", template.get("index_1", [])))
    index_2 = numbers(table["attrs"].get("index_2", template.get("index_2", [])))
    values = [numbers([row]) for row in table["attrs"]["values"]]
    if not index_2 or len(values) == 1 and len(values[0]) == len(index_1) and not table["attrs"].get("index_2"):
        if len(values) == 1:
            values = [[v] for v in values[0]]
            index_2 = [0.0]

    def bracket(index, x):
        if len(index) == 1:
            return 0, 0, 0.0
        for i in range(len(index) - 1):
            if x <= index[i + 1] or i == len(index) - 2:
                low, high = index[i], index[i + 1]
                return i, i + 1, (x - low) / (high - low) if high != low else 0.0
        return 0, 0, 0.0

    x1 = point.get(variables[0], SLEW)
    x2 = point.get(variables[1], SLEW)
    i0, i1, f1 = bracket(index_1, x1)
    j0, j1, f2 = bracket(index_2, x2)
    v00, v01 = values[i0][j0], values[i0][j1]
    v10, v11 = values[i1][j0], values[i1][j1]
    return (v00 * (1 - f1) * (1 - f2) + v01 * (1 - f1) * f2 + v10 * f1 * (1 - f2) + v11 * f1 * f2)


def pins(library):
    cells = [g for g in library["groups"] if g["type"] == "cell"]
    if len(cells) != 1:
        raise Unreadable("not one cell in the view")
    found = {}

    def walk(node):
        for child in node["groups"]:
            if child["type"] == "pin":
                for name in child["args"]:
                    found[name] = child
            elif child["type"] == "bus":
                walk(child)
    walk(cells[0])
    return found


def figures(pin, templates, clock):
    """setup, hold (inputs) or clock-to-output max, min (outputs) of one pin against clock."""
    point = {"related_pin_transition": SLEW, "constrained_pin_transition": SLEW,
             "input_net_transition": SLEW, "total_output_net_capacitance": LOAD}
    setup, hold, late, early = [], [], [], []
    for timing in (g for g in pin["groups"] if g["type"] == "timing"):
        if timing["attrs"].get("related_pin") != clock:
            continue
        kind = timing["attrs"].get("timing_type", "combinational")
        tables = {t["type"]: lookup(t, templates, point) for t in timing["groups"]
                  if t["type"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
        if kind == "setup_rising":
            setup.extend(v for k, v in tables.items() if k.endswith("constraint"))
        elif kind == "hold_rising":
            hold.extend(v for k, v in tables.items() if k.endswith("constraint"))
        elif kind == "rising_edge":
            delays = [v for k, v in tables.items() if k.startswith("cell")]
            late.extend(delays)
            early.extend(delays)
    return setup, hold, late, early


def read_means(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    means = {}
    for line in open(path):
        parts = line.split()
        if len(parts) == 2 and parts[0].startswith("mean_"):
            means[parts[0][5:]] = float(parts[1])
    if "clk" not in means or "pclk" not in means:
        raise Unreadable(f"{path} gives no mean arrival of clk and pclk")
    return means


TARGETS = {"fjc_top_eco": "budgets-table-eco", "fjc_top_lp": "budgets-table-lp", "fjc_top_fast": "budgets-table-fast", "fjc_top_long": "budgets-table-long"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", default="build/fjc_top/views")
    parser.add_argument("--references", default="build/handoff_sdc")
    parser.add_argument("--level", default="fjc_top", help="the build folder's level")
    parser.add_argument("--grade", choices=sorted(GRADES), default="1.475", help="core clock grade in GHz")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    grade = GRADES[args.grade]
    rows = []
    problems = []
    try:
        for corner in ("ss", "ff"):
            lib_file = os.path.join(args.views, f"fjc_top_{corner}.lib")
            if not os.path.isfile(lib_file):
                raise Unreadable(f"{lib_file} is missing")
            library = parse(open(lib_file).read())
            templates = {}
            for group in library["groups"]:
                if group["type"] == "lu_table_template" and group["args"]:
                    entry = dict(group["attrs"])
                    templates[group["args"][0]] = entry
            by_name = pins(library)
            means = read_means(os.path.join(args.references, f"{args.level}_func_{corner}.reference.txt"))
            for title, direction, patterns, clock, outside_max, outside_min in INTERFACES:
                names = [n for n in by_name if any(re.fullmatch(p, n) for p in patterns)]
                if not names:
                    raise Unreadable(f"no pins of {title} in {lib_file}")
                first, second = [], []
                for name in names:
                    a, b, late, early = figures(by_name[name], templates, clock)
                    if direction == "in":
                        first.extend(a)
                        second.extend(b)
                    else:
                        first.extend(late)
                        second.extend(early)
                if not first or not second:
                    raise Unreadable(f"{title} has no {'setup or hold' if direction == 'in' else 'clock-to-output'} arcs to {clock} at {corner}")
                period = grade["period"] if clock == "clk" else PCLK_PERIOD
                outside_max = grade.get(title, outside_max)
                mean = means[clock]
                if direction == "in":
                    value_1, value_2 = max(first), max(second)
                    margin_1 = period - value_1 - (mean + outside_max)
                    margin_2 = mean + outside_min - value_2
                    labels = (f"setup {value_1:.1f}", f"hold {value_2:.1f}")
                else:
                    value_1, value_2 = max(first), min(second)
                    margin_1 = period + mean - outside_max - value_1
                    margin_2 = value_2 - (mean + outside_min)
                    labels = (f"max {value_1:.1f}", f"min {value_2:.1f}")
                rows.append([title, corner.upper(), clock, f"{mean:.1f}", f"{outside_max:.0f} / {outside_min:.0f}",
                             f"{labels[0]}; {labels[1]}", f"{margin_1:.1f}", f"{margin_2:.1f}", str(len(names))])
                if margin_1 < 0 or margin_2 < 0:
                    problems.append(f"{title} at {corner.upper()}: margins {margin_1:.1f} / {margin_2:.1f} ps")
    except (Unreadable, KeyError, IndexError, ValueError) as error:
        print(f"LIBERTY BUDGETS CANNOT RUN: {error}")
        return 2

    lines = [
        "..",
        f"   Generated by scripts/liberty_budgets.py (make {TARGETS.get(args.level, 'budgets-table')}) from the top's timing views and",
        "   the mean clock arrivals of the hand-off constraints. Do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 24 6 6 8 10 20 8 8 6",
        "",
    ]
    header = ["Interface", "Corner", "Clock", "Mean arrival (ps)", "Outside max / min (ps)",
              "View: setup and hold, or clock to output (ps)", "Setup margin (ps)", "Hold margin (ps)", "Pins"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for row in rows:
        print("ROW " + " | ".join(row))
    for problem in problems:
        print(f"FAILED: {problem}")
    print(f"LIBERTY BUDGETS: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
