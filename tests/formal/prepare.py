#!/usr/bin/env python3
# ==============================================================================
# prepare.py  cut units and the mutated lane for the formal jobs
# ==============================================================================

import pathlib
import re
import sys

CUT_UNITS = [
    "acq_fft", "acq_code", "acq_keystone", "acq_result", "acq_regs", "acq_reg_port",
    "acq_row_writer", "acq_align", "acq_sram_512x32", "acq_sram_256x32",
    "acq_rotator", "acq_dft8", "acq_power_scale",
]

MERGED_C_LOAD = (
    "    if (write_en && write_addr[0]) begin\n"
    "      merged_c <= write_addr[8:1];\n"
)

MERGED_C_MUTANT = (
    "    if (!(write_en && write_addr[0])) begin\n"
    "      merged_c <= write_addr[8:1];\n"
    "    end\n"
    "    if (write_en && write_addr[0]) begin\n"
)


def fail(message):
    print(f"FORMAL FAIL prepare: {message}")
    sys.exit(1)


# A cut unit keeps its header, so that its outputs become free inputs of the
# proof where the unit is instantiated.
def cut_unit(name):
    text = pathlib.Path(f"rtl/{name}.sv").read_text()
    match = re.search(rf"^module {name}\b.*?^\);\n", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"no port list of {name} in rtl/{name}.sv")
    return f"(* blackbox *)\n{match.group(0)}\nendmodule\n"


# The mutant of the two-lane draw: the load condition of merged_c inverted,
# the rest of the block unchanged
def mutant_lane():
    text = pathlib.Path("rtl/acq_lane.sv").read_text()
    if text.count(MERGED_C_LOAD) != 1:
        fail("the load of merged_c in rtl/acq_lane.sv is not found exactly once")
    if text.count("module acq_lane\n") != 1:
        fail("the header of acq_lane in rtl/acq_lane.sv is not found")
    text = text.replace(MERGED_C_LOAD, MERGED_C_MUTANT)
    return text.replace("module acq_lane\n", "module acq_lane_mutant\n")


def main():
    if len(sys.argv) != 2:
        fail("usage: prepare.py OUTPUT_DIR")
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "cut_units.sv").write_text("".join(cut_unit(name) for name in CUT_UNITS))
    (out / "acq_lane_mutant.sv").write_text(mutant_lane())


if __name__ == "__main__":
    main()
