#!/usr/bin/env python3
# ==============================================================================
# reset_mutants.py  lost-reset mutants of the corner group jobs
# ==============================================================================

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from prepare import cut_unit

# The corner group, the sequencer, the code unit's control and the reset and
# clock cells stay as written. The rest is cut.
CUT_UNITS = [
    "acq_fft", "acq_cmul", "acq_result", "acq_regs", "acq_reg_port", "acq_lane",
]


def fail(message):
    print(f"FORMAL FAIL reset_mutants: {message}")
    sys.exit(1)


# The reset and non-reset assignments of a register in one always_ff block
# with an asynchronous reset. Each must be found exactly once, so that the
# register has no other driver.
def assignments(text, register, path):
    pattern = rf"^ +{register} +<= (.+);\n"
    found = list(re.finditer(pattern, text, re.MULTILINE))
    if len(found) != 2:
        fail(f"{register} is not assigned exactly twice in {path}")
    reset_line, clocked_line = found
    if not re.fullmatch(r"'0|1'b[01]", reset_line.group(1)):
        fail(f"the first assignment of {register} in {path} is not its reset value")
    return reset_line, clocked_line


def lost_reset_block(register, value):
    return (
        "  always_ff @(posedge clk) begin\n"
        f"    {register} <= {value};\n"
        "  end\n\n"
    )


# The corner unit with sampled_valid never reset: the register takes
# bank_read_en at every edge of its clock, also while the reset is low.
def corner_mutant():
    path = "rtl/acq_corner.sv"
    text = pathlib.Path(path).read_text()
    if text.count("module acq_corner (\n") != 1:
        fail(f"the header of acq_corner in {path} is not found")
    reset_line, clocked_line = assignments(text, "sampled_valid", path)
    anchor = "  acq_align u_align0 (\n"
    if text.count(anchor) != 1:
        fail(f"the first align instance in {path} is not found")
    value = clocked_line.group(1)
    text = text.replace(clocked_line.group(0), "").replace(reset_line.group(0), "")
    text = text.replace(anchor, lost_reset_block("sampled_valid", value) + anchor)
    return text.replace("module acq_corner (\n", "module acq_corner_mutant (\n")


# The sequencer with a copy of en_corner that is never reset. The original
# drives only the port, so the mutant sequencer is this one with
# en_corner_mutant on the port.
def ctrl_shadow():
    path = "rtl/acq_ctrl.sv"
    text = pathlib.Path(path).read_text()
    if len(re.findall(r"\ben_corner\b", text)) != 3:
        fail(f"en_corner is read inside {path}, or its port is not found")
    _, clocked_line = assignments(text, "en_corner", path)
    anchor = "  assign en_lane = "
    if text.count(anchor) != 1:
        fail(f"the lane enable of {path} is not found")
    value = clocked_line.group(1)
    block = "  logic en_corner_mutant;\n\n" + lost_reset_block("en_corner_mutant", value)
    return text.replace(anchor, block + anchor)


def main():
    if len(sys.argv) != 2:
        fail("usage: reset_mutants.py OUTPUT_DIR")
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "cut_outer.sv").write_text("".join(cut_unit(name) for name in CUT_UNITS))
    (out / "cut_interpolator.sv").write_text(cut_unit("acq_interpolator"))
    (out / "acq_corner_mutant.sv").write_text(corner_mutant())
    (out / "acq_ctrl_shadow.sv").write_text(ctrl_shadow())


if __name__ == "__main__":
    main()
