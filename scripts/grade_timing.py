#!/usr/bin/env python3
"""Stage, boundary and port timing of a clock grade on an existing layout.

Reads the flat timing runs of the grade and of the reference period (scripts/flat_timing.tcl
with REGISTER_BANKS=1) and the tile's port timing (scripts/tile_port_timing.tcl), and writes
the tables as reStructuredText. Negative slack is the measurement and is reported, not failed.

Exit 0 when every table is written, 2 when an input is missing or a line can't be read, or
when a register bank falls in no stage or in more than one.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import boundary_table  # noqa: E402

RUNS = ("func_ss", "func_ff", "shift_ss", "shift_ff")
REGISTER_COLUMNS = ["level", "bank", "endpoints", "setup", "setup_failing", "hold", "hold_failing",
                    "startpoint", "endpoint", "depth", "cell_delay", "wire_delay", "launch_clock",
                    "capture_clock", "slvt", "lvt", "rvt", "other"]
PORT_COLUMNS = ["group", "check", "slack", "kind", "constraint", "need", "startpoint", "endpoint"]

# STAGES
# (level, stage, pattern on the register name without its pin), in pipeline order.
STAGES = [
    ("tile", "A", r"u_exchange\.samples_a"),
    ("tile", "B", r"u_exchange\.samples_b|valid_b"),
    ("tile", "B, exchange registers", r"u_exchange\.x[wens]_out"),
    ("tile", "C", r"u_exchange\.(own|predecessor|successor)_samples|valid_c"),
    ("tile", "C, delay-bus register", r"u_delay_hop\.slots"),
    ("tile", "D", r"u_window\.(taps|mu)|valid_d"),
    ("tile", "E", r"u_subfilter\.(x0_e|x1_times_43|xm2_times_43|x1_times_85_upper|c1_difference_upper"
                  r"|c2_sum|c3_difference)|mu_e|valid_e"),
    ("tile", "F", r"u_subfilter\.(c0|c1_upper|c2_over_128|c3)|mu_f|valid_f"),
    ("tile", "G1", r"u_step_1\.partial_(sum|carry)|c[01]_g1|mu_g1|valid_g1"),
    ("tile", "G2", r"u_step_1\.state_out|c[01]_g2|mu_g2|valid_g2"),
    ("tile", "H1", r"u_step_2\.partial_(sum|carry)|c0_h1|mu_h1|valid_h1"),
    ("tile", "H2", r"u_step_2\.state_out|c0_h2|mu_h2|valid_h2"),
    ("tile", "I1", r"u_step_3\.partial_(sum|carry)|valid_i1"),
    ("tile", "I2", r"u_step_3\.state_out|valid_i2"),
    ("tile", "J", r"u_round\.result|valid_j"),
    ("tile", "Scan lock-up latches", r"scan_lockup_\d+"),
    ("top", "Capture at the west edge (t)", r"delay_words|strobe|word_seen|block_valid"),
    ("top", "Pointer (t + 1)", r"u_pointer\.\w+"),
    ("top", "Table read port (t + 2)", r"u_table\.u_ram_\d+\.u_macro/(raddr_in|ren_in)"),
    ("top", "Table read data (t + 3)", r"u_table\.(jitter|read_jitter_enable)"),
    ("top", "Formation (f = t + 4)", r"u_formation\.\w+"),
    ("top", "Pre-skew (f + 1 to f + 7)", r"u_preskew_(north|south)\.slot"),
    ("top", "Configuration, core side", r"u_core_regs\.(?!u_\w+_sync)\w+"),
    ("top", "APB registers", r"u_apb\.(?!u_\w+_sync)\w+"),
    ("top", "Table write port (pclk)", r"u_table\.u_ram_\d+\.u_macro/(waddr_in|wdata_in|wmask_in|wen_in)"),
    ("top", "Synchronizers", r"u_\w+_sync\.(first|second)_stage|u_(core|apb)_reset\.(first|second)_stage"),
]


class Unreadable(Exception):
    pass


def read_tsv(path, columns):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Unreadable(f"{path}: unexpected header {header}")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Unreadable(f"{path} line {number}: {len(fields)} fields")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


def number(text, path):
    if text in ("none", ""):
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: '{text}' is not a number")


def read_registers(run_dir):
    path = os.path.join(run_dir, "registers.tsv")
    rows = read_tsv(path, REGISTER_COLUMNS)
    for row in rows:
        for key in ("setup", "hold", "cell_delay", "wire_delay", "launch_clock", "capture_clock"):
            row[key] = number(row[key], path)
        for key in ("endpoints", "setup_failing", "hold_failing", "depth", "slvt", "lvt", "rvt", "other"):
            row[key] = int(number(row[key], path) or 0)
    return rows


def read_figures(run_dir):
    """Whole-design worst setup and hold, and the session's verdict, from its log."""
    path = os.path.join(run_dir, "flat_timing.log")
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    text = open(path).read()
    verdict = re.search(r"^FLAT TIMING \w+ \w+: (PASS|FAIL)$", text, re.M)
    setup = re.search(r"^FIGURE \w+ setup_slack (\S+) ps$", text, re.M)
    hold = re.search(r"^FIGURE \w+ hold_slack (\S+) ps$", text, re.M)
    if not (verdict and setup and hold):
        raise Unreadable(f"{path}: no verdict or no whole-design figures")
    return {"verdict": verdict.group(1), "setup": float(setup.group(1)), "hold": float(hold.group(1))}


def stage_of(level, bank):
    register = bank.rsplit("/", 1)[0] if "/" in bank and "u_macro/" not in bank else bank
    found = [stage for stage_level, stage, pattern in STAGES
             if stage_level == level and re.search(rf"(?:^|\.)(?:{pattern})(?!\w)", register)]
    if len(found) != 1:
        where = "no stage" if not found else f"{len(found)} stages ({', '.join(found)})"
        raise Unreadable(f"register bank {level} {bank} falls in {where}")
    return found[0]


def stage_table(rows):
    """{(level, stage): figures} over every bank of a run."""
    stages = {}
    for row in rows:
        key = (row["level"], stage_of(row["level"], row["bank"]))
        stage = stages.setdefault(key, {"endpoints": 0, "setup_failing": 0, "hold_failing": 0,
                                        "setup": None, "hold": None, "worst": None})
        stage["endpoints"] += row["endpoints"]
        stage["setup_failing"] += row["setup_failing"]
        stage["hold_failing"] += row["hold_failing"]
        if row["setup"] is not None and (stage["setup"] is None or row["setup"] < stage["setup"]):
            stage["setup"] = row["setup"]
            stage["worst"] = row
        if row["hold"] is not None and (stage["hold"] is None or row["hold"] < stage["hold"]):
            stage["hold"] = row["hold"]
    return stages


def fmt(value):
    return "none" if value is None else f"{value:.1f}"


def short(name):
    return name.replace("g_channel", "ch").replace("u_channel.", "").replace("\\", "")


def rst_table(headers, rows, widths):
    return boundary_table.rst_table(headers, rows, widths)


def stage_rows(level, grade, grade_ff, reference):
    rows = []
    for stage_level, stage, _ in STAGES:
        if stage_level != level:
            continue
        here = grade.get((level, stage))
        if here is None:
            raise Unreadable(f"stage {level} {stage} has no timed endpoint at SS")
        before = reference.get((level, stage), {})
        fast = grade_ff.get((level, stage), {})
        worst = here["worst"]
        if worst is None:
            rows.append([stage, str(here["endpoints"]), "none", fmt(before.get("setup")), "0", fmt(fast.get("hold")),
                         "", "", "", "", "", ""])
            continue
        cells = worst["slvt"] + worst["lvt"] + worst["rvt"] + worst["other"]
        share = "/".join(f"{100 * worst[vt] / cells:.0f}" for vt in ("slvt", "lvt", "rvt")) if cells else "n/a"
        skew = None
        if worst["launch_clock"] is not None and worst["capture_clock"] is not None:
            skew = worst["capture_clock"] - worst["launch_clock"]
        rows.append([stage, str(here["endpoints"]), fmt(here["setup"]), fmt(before.get("setup")),
                     str(here["setup_failing"]), fmt(fast.get("hold")), str(worst["depth"]),
                     fmt(worst["cell_delay"]), fmt(worst["wire_delay"]), fmt(skew), share,
                     f"{short(worst['startpoint'])} to {short(worst['endpoint'])}"])
    return rows


def read_boundary(run_dir):
    path = os.path.join(run_dir, "boundary.tsv")
    rows = read_tsv(path, boundary_table.COLUMNS)
    return {(row["class"], row["check"]): number(row["slack"], path) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", default="build/grade_timing/flat")
    parser.add_argument("--reference", default="build/grade_timing/flat_1475")
    parser.add_argument("--tile", default="build/grade_timing/tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        figures = {(label, run): read_figures(os.path.join(folder, run))
                   for label, folder in (("625", args.flat), ("677.9", args.reference)) for run in RUNS}
        grade = stage_table(read_registers(os.path.join(args.flat, "func_ss")))
        grade_ff = stage_table(read_registers(os.path.join(args.flat, "func_ff")))
        reference = stage_table(read_registers(os.path.join(args.reference, "func_ss")))
        boundary = {(label, run): read_boundary(os.path.join(folder, run))
                    for label, folder in (("625", args.flat), ("677.9", args.reference)) for run in RUNS}
        worst_paths = read_tsv(os.path.join(args.flat, "func_ss", "worst_paths.tsv"), ["slack", "startpoint", "endpoint"])
        banks = {}
        for row in read_registers(os.path.join(args.flat, "func_ss")):
            banks[(row["level"], row["bank"])] = stage_of(row["level"], row["bank"])
        ports = read_tsv(os.path.join(args.tile, "ports.tsv"), PORT_COLUMNS)
        tile_rows = stage_rows("tile", grade, grade_ff, reference)
        top_rows = stage_rows("top", grade, grade_ff, reference)
    except Unreadable as error:
        print(f"GRADE TIMING CANNOT RUN: {error}")
        return 2

    out = []
    out.append("..")
    out.append("   Generated by scripts/grade_timing.py (make grade-timing). Do not edit.")
    out.append("")
    out.append("Release 1.1 at 625 ps")
    out.append("=====================")
    out.append("")
    out.append("Release 1.1 (the tile of release 1.0 in the ECO top) is timed flat with the constraints of")
    out.append("the 1.6 GHz grade (core period 625 ps) and, for comparison, with those of the 1.475 GHz")
    out.append("grade (677.9 ps), on the same netlists and parasitics. Slack is in ps.")
    out.append("")

    out.append("Whole design")
    out.append("------------")
    out.append("")
    rows = []
    for run in RUNS:
        rows.append([run] + [fmt(figures[(label, run)][kind]) for kind in ("setup", "hold") for label in ("625", "677.9")]
                    + [figures[("625", run)]["verdict"]])
    out.append(rst_table(["Run", "Setup 625", "Setup 677.9", "Hold 625", "Hold 677.9", "Verdict at 625"], rows,
                         [14, 12, 12, 12, 12, 14]))

    headers = ["Stage", "Endpoints", "Setup SS 625", "Setup SS 677.9", "Failing at 625", "Hold FF",
               "Depth", "Cell", "Wire", "Skew", "SLVT/LVT/RVT %", "Worst path"]
    widths = [12, 7, 7, 7, 7, 7, 5, 6, 6, 6, 8, 22]
    for title, rows in (("Tile stages", tile_rows), ("Top stages", top_rows)):
        out.append(title)
        out.append("-" * len(title))
        out.append("")
        out.append("Every register endpoint of the level in its stage (func mode, all sixteen tiles together).")
        out.append("Depth, cell and wire delay, skew and the share of each threshold among the cells are those")
        out.append("of the stage's worst setup path at SS. The skew is the capture less the launch clock network")
        out.append("delay as the path report gives them, with the late derate on the launch and the early derate")
        out.append("on the capture and before the reconvergence credit, so that about 40 ps of it is the 5 %")
        out.append("derate on a tree of about 400 ps. Cell delay includes the launching register.")
        out.append("")
        out.append(rst_table(headers, rows, widths))

    out.append("Boundary classes")
    out.append("----------------")
    out.append("")
    out.append("Worst setup at SS and worst hold at FF of each class of path across a tile's edge, in the")
    out.append("mode that times the class.")
    out.append("")
    rows = []
    for name, title, mode in boundary_table.CLASSES:
        if mode == "none":
            continue
        cells = [f"{title} ({mode})"]
        for corner, check in (("ss", "setup"), ("ff", "hold")):
            for label in ("625", "677.9"):
                value = boundary[(label, f"{mode}_{corner}")].get((name, check), "missing")
                if value == "missing":
                    print(f"GRADE TIMING CANNOT RUN: boundary class {name} missing from {label} {mode}_{corner}")
                    return 2
                cells.append(fmt(value))
        rows.append(cells)
    out.append(rst_table(["Class", "Setup SS 625", "Setup SS 677.9", "Hold FF 625", "Hold FF 677.9"], rows,
                         [40, 10, 10, 10, 10]))

    out.append("Worst flat paths")
    out.append("----------------")
    out.append("")
    out.append("The 20 worst setup endpoints at SS in func mode at 625 ps.")
    out.append("")
    rows = []
    for row in worst_paths:
        end = row["endpoint"].replace("\\", "")
        level = "tile" if re.match(r"u_tile_\d+/", end) else "top"
        bank = re.sub(r"^u_tile_\d+/", "", end)
        bank = re.sub(r"\[\d+\]", "[*]", bank)
        bank = re.sub(r"\$[^/]*/", "/", bank)
        stage = banks.get((level, bank), "output port" if "/" not in end else None)
        if stage is None:
            print(f"GRADE TIMING CANNOT RUN: endpoint {end} is in no register bank")
            return 2
        rows.append([short(row["startpoint"]), short(end), row["slack"], stage if level == "top" else f"tile {stage}"])
    out.append(rst_table(["Startpoint", "Endpoint", "Slack", "Stage"], rows, [40, 40, 8, 12]))

    out.append("Tile ports alone")
    out.append("----------------")
    out.append("")
    out.append("The tile timed alone at SS with its 625 ps constraints. The need is the part of the period")
    out.append("that the tile takes on the group's worst path for zero slack (the period less the external")
    out.append("delay and the slack), or the path's own delay under a plain delay bound. A budget that")
    out.append("leaves the tile at least its need closes the group.")
    out.append("")
    by_group = {}
    for row in ports:
        by_group.setdefault(row["group"], {})[row["check"]] = row
    rows = []
    for group, checks in by_group.items():
        setup = checks.get("setup", {})
        hold = checks.get("hold", {})
        if setup.get("slack", "none") == "none":
            print(f"GRADE TIMING CANNOT RUN: port group {group} has no setup path")
            return 2
        rows.append([group, setup["kind"], setup["constraint"], setup["slack"], setup["need"],
                     hold.get("slack", "none"), f"{short(setup['startpoint'])} to {short(setup['endpoint'])}"])
    out.append(rst_table(["Group", "Kind", "External delay or bound", "Setup SS", "Need", "Hold SS", "Worst path"],
                         rows, [10, 8, 10, 8, 8, 8, 40]))

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"GRADE TIMING: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
