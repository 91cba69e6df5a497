#!/usr/bin/env python3
"""Writes the budget table's test cases (committed beside this file; generated).

good/: a view of one pin per interface with made-up, passing figures, at SS and FF, and the
mean arrivals. late_adc/: as good, with the ADC pins' setup time 100 ps, which the 270 ps
outside leaves no room for at SS.
"""
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "..", "scripts"))
import liberty_budgets  # noqa: E402

SAMPLE = {"adc_data\\[\\d+\\]": "adc_data[0]", "adc_valid": "adc_valid", "dly_valid": "dly_valid",
          "dly_word\\[\\d+\\]": "dly_word[0]", "dly_sync": "dly_sync", "out_valid": "out_valid",
          "out_data\\[\\d+\\]": "out_data[0]", "apb_psel": "apb_psel", "apb_penable": "apb_penable",
          "apb_pwrite": "apb_pwrite", "apb_paddr\\[\\d+\\]": "apb_paddr[0]",
          "apb_pwdata\\[\\d+\\]": "apb_pwdata[0]", "apb_prdata\\[\\d+\\]": "apb_prdata[0]",
          "apb_pready": "apb_pready", "apb_pslverr": "apb_pslverr",
          "scan_in\\[(\\d|1[01])\\]": "scan_in[0]", "scan_in\\[12\\]": "scan_in[12]",
          "scan_out\\[(\\d|1[01])\\]": "scan_out[0]", "scan_out\\[12\\]": "scan_out[12]"}


def table(kind, value):
    return (f'        {kind}(scalar) {{\n          index_1("10,40");\n          index_2("1,10");\n'
            f'          values("{value},{value}","{value},{value}");\n        }}\n')


def view(adc_setup):
    pins = []
    for _, direction, patterns, clock, _, _ in liberty_budgets.INTERFACES:
        for pattern in patterns:
            name = SAMPLE[pattern]
            if direction == "in":
                setup = adc_setup if name.startswith("adc") else -150.0
                body = (f'      timing() {{\n        related_pin : "{clock}";\n        timing_type : setup_rising;\n'
                        + table("rise_constraint", setup) + table("fall_constraint", setup) + "      }\n"
                        f'      timing() {{\n        related_pin : "{clock}";\n        timing_type : hold_rising;\n'
                        + table("rise_constraint", 20.0) + table("fall_constraint", 20.0) + "      }\n")
            else:
                body = (f'      timing() {{\n        related_pin : "{clock}";\n        timing_type : rising_edge;\n'
                        + table("cell_rise", 450.0) + table("cell_fall", 450.0) + "      }\n")
            kind = "input" if direction == "in" else "output"
            pins.append(f'    pin("{name}") {{\n      direction : {kind};\n{body}    }}\n')
    return ('library(fixture) {\n  time_unit : "1ps";\n  cell(fjc_top) {\n' + "".join(pins) + "  }\n}\n")


for case, adc_setup in (("good", -100.0), ("late_adc", 100.0)):
    for corner, mean_clk, mean_pclk in (("ss", 380.0, 80.0), ("ff", 240.0, 50.0)):
        os.makedirs(os.path.join(here, case), exist_ok=True)
        with open(os.path.join(here, case, f"fjc_top_{corner}.lib"), "w") as handle:
            handle.write(view(adc_setup))
        with open(os.path.join(here, case, f"fjc_top_func_{corner}.reference.txt"), "w") as handle:
            handle.write(f"setup 10.0\nhold 10.0\nmean_clk {mean_clk}\nmean_pclk {mean_pclk}\n")
