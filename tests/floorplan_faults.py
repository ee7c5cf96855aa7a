#!/usr/bin/env python3
# ==============================================================================
# floorplan_faults.py  placed DEFs with one planted floorplan fault each
# ==============================================================================

import re
import sys

source, out_dir = sys.argv[1], sys.argv[2]
text = open(source).read()


def write(name, changed):
    if changed == text:
        sys.exit(f"fault {name} changed nothing")
    with open(f"{out_dir}/{name}.def", "w") as out:
        out.write(changed)


# Bank 0 turned upside down
write("orientation", re.sub(r"(- \S*u_bank0\S* sky130_sram\S+ \+ FIXED \( -?\d+ -?\d+ \)) N ;", r"\1 FS ;", text, count=1))

# Hard keep-outs left out
write("keepouts", re.sub(r"^\s*- PLACEMENT RECT [^\n]*;\n", "", text, flags=re.M))

# A result pin on the south edge
def move_pin(match):
    return re.sub(r"\+ PLACED \( (-?\d+) (-?\d+) \) \w+", r"+ PLACED ( 400000 \2 ) S", match.group(0), count=1)
write("pin_edge", re.sub(r"- res_valid \+ NET res_valid.*?;", move_pin, text, count=1, flags=re.S))

# Cells beyond the planned utilization, as many buffers as the free core holds
def crowd(match):
    count = int(match.group(1))
    extra = "".join(f"    - crowd_{k} sky130_fd_sc_hd__buf_16 + PLACED ( 0 0 ) N ;\n" for k in range(60000))
    return f"COMPONENTS {count + 60000} ;\n{extra}"
write("utilization", re.sub(r"COMPONENTS (\d+) ;\n", crowd, text, count=1))

# A core two sites wider than the frozen outline, into the east margin
def widen(match):
    return f"{match.group(1)}{int(match.group(2)) + 2}{match.group(3)}"
write("core_size", re.sub(r"^(ROW .* DO )(\d+)( BY 1)", widen, text, flags=re.M))

# A die 20 um taller than the area goal allows
def heighten(match):
    return f"DIEAREA ( 0 0 ) ( {match.group(1)} {int(match.group(2)) + 20000} )"
write("die_size", re.sub(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", heighten, text, count=1))

# A scan chain cut open at one scan data pin
write("scan_chain", re.sub(r" \( \S+ SCD \)", "", text, count=1))
