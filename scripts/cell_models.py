#!/usr/bin/env python3
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
THRESHOLDS = ("R", "L", "SL")
CELL_DELAY_NS = 0.01


# The kit's models come at one threshold only, so copies are made for the others. Every flop
# and latch output gets a small delay, so that a flop behind a clock gate, whose edge comes a
# delta later, never takes the new value of a flop on the ungated clock. The project's own
# models stand in for kit cells that have none.
def model_files(work):
    source = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    cells = pathlib.Path(work)
    cells.mkdir(parents=True, exist_ok=True)
    own_models = sorted((ROOT / "sim/cells").glob("*.v"))
    own_names = {path.stem for path in own_models}
    files = []
    for group in GROUPS:
        (kit,) = source.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")
        text = kit.read_text()
        if group == "SEQ":
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #({CELL_DELAY_NS}) (\2, \3);", text, flags=re.M)
        for threshold in THRESHOLDS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            for name in own_names:
                copy = re.sub(rf"`timescale[^\n]*\n`celldefine\nmodule {name} .*?endmodule\n`endcelldefine\n", "", copy, flags=re.S)
            path = cells / f"{group}_{threshold}.v"
            path.write_text(copy)
            files.append(path)
    empty = (source / "empty.v").read_text()
    for threshold in THRESHOLDS:
        path = cells / f"empty_{threshold}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", empty))
        files.append(path)
    return files + own_models


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py FOLDER")
    for path in model_files(sys.argv[1]):
        print(path)
