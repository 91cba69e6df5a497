#!/usr/bin/env python3
"""Boundary timing table from the flat timing runs.

Reads boundary.tsv of each flat run (func and shift, SS and FF; scripts/flat_timing.tcl writes
them), the tile's final netlist to name the tile pins that a path crosses, and the kit's and
the table macro's Liberty for the allowance of the typical-only macro view. Writes an
reStructuredText table (the file that make boundary-table commits) with, for each class, the
worst setup slack at SS and the worst hold slack at FF in the mode that times the class, the
clock arrival at the launching and capturing register, and the path's route.

Exit 0 when every class has its figures, 1 when a class has none or a slack is negative, and
2 when an input is missing or a line can't be read.
"""
import argparse
import glob
import gzip
import math
import os
import re
import sys

RUNS = ("func_ss", "func_ff", "shift_ss", "shift_ff")
COLUMNS = ["class", "check", "slack", "launch_clock", "capture_clock", "startpoint", "endpoint", "points"]

# Class order, title, and the mode whose figures the main table gives.
CLASSES = [
    ("exchange_we_south", "Exchange west to east, south row (tiles 0-6 to 1-7)", "func"),
    ("exchange_ew_south", "Exchange east to west, south row (tiles 1-7 to 0-6)", "func"),
    ("exchange_we_north", "Exchange west to east, north row (tiles 15-9 to 14-8)", "func"),
    ("exchange_ew_north", "Exchange east to west, north row (tiles 14-8 to 15-9)", "func"),
    ("vertical_0_to_15", "Vertical end, column 0: tile 0 to tile 15 (wrap pair)", "func"),
    ("vertical_15_to_0", "Vertical end, column 0: tile 15 to tile 0 (wrap pair)", "func"),
    ("vertical_7_to_8", "Vertical end, column 7: tile 7 to tile 8", "func"),
    ("vertical_8_to_7", "Vertical end, column 7: tile 8 to tile 7", "func"),
] + [
    (f"delay_bus_column_{c}", f"Delay-bus hop into column {c} (tiles {c} and {15 - c})", "func") for c in range(8)
] + [
    ("adc_feedthrough_north", "ADC feedthrough into a north tile", "func"),
    ("result_feedthrough_south", "Result feedthrough out of a south tile", "func"),
    ("broadcast_blk_valid", "Broadcast blk_valid", "func"),
    ("broadcast_rst_n", "Broadcast rst_n (core reset)", "func"),
    ("broadcast_scan_en", "Broadcast scan_en", "shift"),
    ("broadcast_test_mode", "Broadcast test_mode", "none"),
    ("wrap_register_tile_0", "Wrap register of tile 0 (from the adc_data pins)", "func"),
    ("wrap_register_tile_15", "Wrap register of tile 15 (from its B register)", "func"),
    ("chain_links_south", "Scan chain links between tiles, south row", "shift"),
    ("chain_links_north", "Scan chain links between tiles, north row", "shift"),
    ("table_read", "Table macro read data to the table registers", "func"),
    ("table_read_port", "Into the table macro's read port (clk)", "func"),
    ("table_write_port", "Into the table macro's write port (pclk)", "func"),
]
MACRO_CLASSES = ("table_read", "table_read_port", "table_write_port")
NEAR = 10.0


class Unreadable(Exception):
    pass


def read_runs(flat_dir):
    runs = {}
    for run in RUNS:
        path = os.path.join(flat_dir, run, "boundary.tsv")
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
        rows = {}
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                raise Unreadable(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS):
                    raise Unreadable(f"{path} line {number}: {len(fields)} fields")
                row = dict(zip(COLUMNS, fields))
                if row["slack"] != "none":
                    try:
                        row["slack"] = float(row["slack"])
                        row["launch_clock"] = float(row["launch_clock"])
                        row["capture_clock"] = float(row["capture_clock"])
                    except ValueError:
                        raise Unreadable(f"{path} line {number}: a figure is not a number")
                rows[(row["class"], row["check"])] = row
        runs[run] = rows
    return runs


def read_tile_ports(netlist):
    """(instance, pin) -> tile port, for every cell pin on a port's net."""
    if not os.path.isfile(netlist):
        raise Unreadable(f"{netlist} is missing")
    text = open(netlist).read()
    module = re.search(r"module\s+fjc_tile\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        raise Unreadable(f"{netlist}: no module fjc_tile")
    body = module.group(2)
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", body, re.M))
    if not ports:
        raise Unreadable(f"{netlist}: no ports")
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        instance = match.group(2).lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            base = net.strip().split("[")[0]
            if base in ports:
                found[(instance, pin)] = net.strip()
    return found


def tile_place(index):
    return ("south", index) if index < 8 else ("north", 15 - index)


def owner(pin):
    match = re.match(r"u_tile_(\d+)/", pin)
    return int(match.group(1)) if match else None


def split_point(point):
    name, _, cell = point.rpartition("=")
    return name, cell


def route(row, tile_ports):
    """The path's crossings, channel and top cells, in words."""
    if row["slack"] == "none":
        return ""
    points = [split_point(p) for p in row["points"].split(" ") if p]
    parts = []
    top_cells = []
    last_owner = "start"
    for name, cell in points:
        who = owner(name)
        if who is not None:
            local = name.split("/", 1)[1]
            instance, _, pin = local.rpartition("/")
            port = tile_ports.get((instance, pin))
            if port and (not parts or parts[-1] != f"tile {who} {port}"):
                parts.append(f"tile {who} {port}")
        elif "/" in name:
            instance = name.rpartition("/")[0]
            if name.endswith("/Y") or name.endswith("/Q") or name.endswith("/QN"):
                if instance not in [c for c, _ in top_cells] and not re.search(r"fakeregfile|SDFH|DFF", cell):
                    top_cells.append((instance, cell))
        else:
            parts.append(f"port {name}")
        last_owner = who
    tiles = sorted({owner(name) for name, _ in points if owner(name) is not None})
    channel = ""
    if len(tiles) == 2:
        (row_a, col_a), (row_b, col_b) = tile_place(tiles[0]), tile_place(tiles[1])
        if row_a == row_b:
            channel = f"channel between columns {min(col_a, col_b)} and {max(col_a, col_b)}, {row_a} row"
        elif col_a == col_b:
            channel = f"central channel at column {col_a}"
    elif len(tiles) == 1 and top_cells:
        channel = "top region and channels"
    cells = ", ".join(cell.replace("_ASAP7_75t_", "_") for _, cell in top_cells) if top_cells else "none"
    text = " > ".join(parts) if parts else "inside the top"
    if channel:
        text += f"; {channel}"
    return f"{text}; top cells: {cells}"


def kit_ratio(lib_dir):
    """Slow and fast over typical for the clock to output of the kit's RVT DFFHQNx1.

    Its setup and hold tables cross zero near their centres, so their ratios say little; the
    clock to output serves as the corner's one speed factor for the macro's delay and checks.
    """
    tables = {}
    for corner in ("SS", "TT", "FF"):
        files = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_*.lib*"))
        if len(files) != 1:
            raise Unreadable(f"{len(files)} SEQ RVT {corner} Liberty files in {lib_dir}")
        opener = gzip.open if files[0].endswith(".gz") else open
        with opener(files[0], "rt") as handle:
            text = handle.read()
        start = text.find("cell (DFFHQNx1_ASAP7_75t_R)")
        if start < 0:
            raise Unreadable(f"{files[0]}: no DFFHQNx1_ASAP7_75t_R")
        cell = text[start:text.find("cell (", start + 10)]

        def centre(pattern):
            match = re.search(pattern + r"\s*\(\w+\)\s*\{.*?values\s*\(([^)]*)\)", cell, re.S)
            if not match:
                raise Unreadable(f"{files[0]}: no {pattern} table")
            rows = [[float(v) for v in r.split(",")] for r in re.findall(r'"([^"]+)"', match.group(1))]
            return rows[len(rows) // 2][len(rows[0]) // 2]

        tables[corner] = {"clock_to_q": centre(r"cell_fall")}
    return {c: tables[c]["clock_to_q"] / tables["TT"]["clock_to_q"] for c in ("SS", "FF")}


def macro_view(lib_file):
    if not os.path.isfile(lib_file):
        raise Unreadable(f"{lib_file} is missing")
    text = open(lib_file).read()
    out = re.search(r"bus\(rdata_out\).*?cell_rise\(\w+\)\s*\{.*?values\s*\(\s*\\?\s*\"([0-9.]+)", text, re.S)
    setup = re.search(r"timing_type : setup_rising ;\s*rise_constraint\(\w+\)\s*\{.*?values\s*\(\s*\\?\s*\"([0-9.]+)", text, re.S)
    hold = re.search(r"timing_type : hold_rising ;\s*rise_constraint\(\w+\)\s*\{.*?values\s*\(\s*\\?\s*\"([0-9.]+)", text, re.S)
    if not (out and setup and hold):
        raise Unreadable(f"{lib_file}: no read delay, setup or hold table")
    return {"clock_to_q": 1000 * float(out.group(1)), "setup": 1000 * float(setup.group(1)),
            "hold": 1000 * float(hold.group(1))}


def allowances(ratio, view, derate_late=1.10, derate_early=0.90):
    """The part of the typical view's possible error at each corner that the derate leaves.

    The read delay carries the derate; the setup and hold checks carry none. A hold check at
    the fast corner keeps at least 10 % of its value, since a fast corner need not shorten it.
    """
    read = view["clock_to_q"]
    return {
        ("table_read", "setup", "SS"): read * max(0.0, ratio["SS"] - derate_late),
        ("table_read", "setup", "FF"): read * max(0.0, ratio["FF"] - derate_late),
        ("table_read", "hold", "SS"): read * max(0.0, derate_early - ratio["SS"]),
        ("table_read", "hold", "FF"): read * max(0.0, derate_early - ratio["FF"]),
        ("port", "setup", "SS"): view["setup"] * max(0.0, ratio["SS"] - 1.0),
        ("port", "setup", "FF"): view["setup"] * max(0.0, ratio["FF"] - 1.0),
        ("port", "hold", "SS"): view["hold"] * max(0.10, ratio["SS"] - 1.0),
        ("port", "hold", "FF"): view["hold"] * max(0.10, ratio["FF"] - 1.0),
    }


def rst_table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines) + "\n"


def fmt(value):
    return "n/a" if value is None or (isinstance(value, float) and math.isnan(value)) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--tile-netlist", default="build/fjc_tile/final.v")
    parser.add_argument("--kit-lib", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--macro-lib", default=None)
    parser.add_argument("--source", default="", help="what the figures come from, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    macro_lib = args.macro_lib or os.path.join(args.kit_lib, "fakeregfile_128x64.lib")
    try:
        runs = read_runs(args.flat)
        tile_ports = read_tile_ports(args.tile_netlist)
        ratio = kit_ratio(args.kit_lib)
        view = macro_view(macro_lib)
    except Unreadable as error:
        print(f"BOUNDARY TABLE CANNOT RUN: {error}")
        return 2

    problems = []
    main_rows = []
    near = []
    all_rows = []
    for name, title, mode in CLASSES:
        found = [runs[r].get((name, k)) for r in RUNS for k in ("setup", "hold")]
        if any(f is None for f in found):
            problems.append(f"{name}: missing from a run")
            continue
        all_rows.append([title] + [fmt(runs[r][(name, k)]["slack"]) if runs[r][(name, k)]["slack"] != "none" else "none"
                                   for r in RUNS for k in ("setup", "hold")])
        if mode == "none":
            if any(runs[r][(name, k)]["slack"] != "none" for r in RUNS for k in ("setup", "hold")):
                problems.append(f"{name}: a path where case analysis should hold the pin")
            main_rows.append([title, "none", "none", "", "held by case analysis in both modes; no path to time"])
            continue
        setup = runs[f"{mode}_ss"][(name, "setup")]
        hold = runs[f"{mode}_ff"][(name, "hold")]
        if setup["slack"] == "none" or hold["slack"] == "none":
            problems.append(f"{name}: no setup at SS or no hold at FF in {mode}")
            continue
        for run in RUNS:
            for kind in ("setup", "hold"):
                slack = runs[run][(name, kind)]["slack"]
                if slack != "none" and slack < 0:
                    problems.append(f"{name}: {kind} {slack} ps in {run}")
        clocks = (f"setup: {fmt(setup['launch_clock'])} / {fmt(setup['capture_clock'])}; "
                  f"hold: {fmt(hold['launch_clock'])} / {fmt(hold['capture_clock'])}")
        text = f"setup: {route(setup, tile_ports)}. hold: {route(hold, tile_ports)}."
        main_rows.append([f"{title} ({mode})", fmt(setup["slack"]), fmt(hold["slack"]), clocks, text])
        for run in (f"{mode}_ss", f"{mode}_ff"):
            for kind in ("setup", "hold"):
                slack = runs[run][(name, kind)]["slack"]
                if slack != "none" and slack <= NEAR:
                    near.append(f"{title}: {kind} {slack:.1f} ps in {run}")

    allowance = allowances(ratio, view)
    macro_rows = []
    for name in MACRO_CLASSES:
        key = "table_read" if name == "table_read" else "port"
        for corner in ("SS", "FF"):
            for kind in ("setup", "hold"):
                row = runs[f"func_{corner.lower()}"].get((name, kind))
                if row is None:
                    continue
                slack = row["slack"]
                need = allowance[(key, kind, corner)]
                verdict = "covered" if slack != "none" and slack >= need else "NOT covered"
                if verdict != "covered":
                    problems.append(f"{name}: {kind} at {corner} {slack} ps under the view allowance {need:.1f} ps")
                macro_rows.append([name, corner, kind, fmt(slack), f"{need:.1f}", verdict])

    out = []
    out.append("..")
    out.append("   Generated by scripts/boundary_table.py (make boundary-table) from the flat timing runs")
    out.append(f"   (scripts/flat_timing.tcl){', ' + args.source if args.source else ''}. Do not edit.")
    out.append("")
    out.append("Boundary classes")
    out.append("~~~~~~~~~~~~~~~~")
    out.append("")
    out.append("Worst setup slack at SS and worst hold slack at FF, in ps, in the mode named after the class;")
    out.append("clock network delay at the launching / capturing register of the same path, in ps (n/a where")
    out.append("the path starts at an unclocked reset port under a path-delay bound); and the path's")
    out.append("crossings, channel and the top's cells on it, for the setup and the hold path.")
    out.append("")
    out.append(rst_table(["Class", "Setup SS", "Hold FF", "Clock arrival, launch / capture", "Route"],
                         main_rows, [22, 7, 7, 18, 46]))
    out.append("All four runs")
    out.append("~~~~~~~~~~~~~")
    out.append("")
    out.append("Worst setup and hold slack of each class in each flat run, in ps ('none': no path in that run).")
    out.append("")
    out.append(rst_table(["Class"] + [f"{r} {k}" for r in RUNS for k in ("setup", "hold")], all_rows,
                         [24] + [7] * 8))
    out.append("Table macro paths against the typical-only view")
    out.append("~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~")
    out.append("")
    out.append(f"The macro's view gives a read delay of {view['clock_to_q']:.0f} ps and setup and hold of "
               f"{view['setup']:.0f} / {view['hold']:.0f} ps at every corner; the constraints derate its")
    out.append("cell delays by 10 % (0.90 early, 1.10 late) and leave its checks as they are. The clock to")
    out.append("output of the kit's RVT DFFHQNx1 (centre of its table) is "
               f"{ratio['SS']:.3f} times its typical value at SS and {ratio['FF']:.3f} times at FF; that factor")
    out.append("stands for the macro's speed at each corner.")
    out.append("The allowance is what the macro's figure would move by at that factor, less what the")
    out.append("derate already gives; a hold check keeps at least 10 % of its value at either corner. A")
    out.append("path is covered when its slack is at least the allowance. The factor is an estimate: the")
    out.append("macro has no slow or fast view to measure.")
    out.append("")
    out.append(rst_table(["Class", "Corner", "Check", "Slack", "Allowance", "Verdict"], macro_rows,
                         [20, 8, 8, 8, 10, 12]))
    out.append("Classes within 10 ps of failing")
    out.append("~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~")
    out.append("")
    out.extend([f"- {line}" for line in near] or ["- none"])
    out.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    for line in near:
        print(f"NEAR {line}")
    for problem in problems:
        print(f"FAILED: {problem}")
    print(f"BOUNDARY TABLE: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
