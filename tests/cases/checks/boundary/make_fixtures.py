#!/usr/bin/env python3
"""Writes the boundary table's test cases (committed beside this file; generated).

good/: every class in all four runs, each path one tile-to-tile hop of made-up figures.
negative/: as good, with one hold slack below zero. missing_class/: as good, without one class.
tile.v: a two-port tile netlist that names the hop's pins.
"""
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "..", "scripts"))
import boundary_table  # noqa: E402

HEADER = "\t".join(boundary_table.COLUMNS)
POINTS = ("u_tile_03/u_x.q_reg/QN=SDFHx1_ASAP7_75t_R u_tile_03/output1/A=BUFx2_ASAP7_75t_L "
          "u_tile_03/output1/Y=BUFx2_ASAP7_75t_L u_tile_04/input1/A=BUFx2_ASAP7_75t_R "
          "u_tile_04/input1/Y=BUFx2_ASAP7_75t_R u_tile_04/u_x.d_reg/D=SDFHx1_ASAP7_75t_R")


def rows(skip=None, negative=None):
    out = [HEADER]
    for name, _, mode in boundary_table.CLASSES:
        if name == skip:
            continue
        for check in ("setup", "hold"):
            if mode == "none":
                out.append("\t".join([name, check, "none", "", "", "", "", ""]))
                continue
            slack = "-1.5" if (name, check) == negative else ("100.0" if check == "setup" else "60.0")
            out.append("\t".join([name, check, slack, "250.0", "240.0", "u_tile_03/u_x.q_reg/QN",
                                  "u_tile_04/u_x.d_reg/D", POINTS]))
    return "\n".join(out) + "\n"


def write(case, text):
    for run in boundary_table.RUNS:
        os.makedirs(os.path.join(here, case, run), exist_ok=True)
        with open(os.path.join(here, case, run, "boundary.tsv"), "w") as handle:
            handle.write(text)


write("good", rows())
write("negative", rows(negative=("vertical_7_to_8", "hold")))
write("missing_class", rows(skip="table_read"))
with open(os.path.join(here, "tile.v"), "w") as handle:
    handle.write("module fjc_tile (xe_out, xw_in);\n output [0:0] xe_out;\n input [0:0] xw_in;\n"
                 " BUFx2_ASAP7_75t_L output1 (.A(net1),\n    .Y(xe_out[0]));\n"
                 " BUFx2_ASAP7_75t_R input1 (.A(xw_in[0]),\n    .Y(net2));\nendmodule\n")
