#!/usr/bin/env python3
# ==============================================================================
# eco_plant.py  plants a cell fault in a copy of the ECO layout
# ==============================================================================

import os
import re
import sys

SITE = 460
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)_")
REGISTER = re.compile(r"__sdf\w+_\d+$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_plant.py CASE LAYOUT_DEF PLANTED_DEF")
    case_file, def_file, planted_file = sys.argv[1:]
    for path in (case_file, def_file):
        if not os.path.isfile(path):
            sys.exit(f"missing {path}, which make signoff builds")
    with open(case_file) as case:
        kind, count = case.read().split()
    count = int(count)
    with open(def_file) as layout:
        lines = layout.readlines()

    # Component lines of counted cells and of registers
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    placed = re.compile(r"^(\s*-\s+(\S+)\s+(\S+).*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", re.S)
    counted = []
    registers = []
    for index in range(start + 1, end):
        match = placed.match(lines[index])
        if not match or PHYSICAL.search(match.group(3)):
            continue
        counted.append(index)
        if REGISTER.search(match.group(3)):
            registers.append((index, match.group(2)))

    def move(index):
        match = placed.match(lines[index])
        lines[index] = f"{match.group(1)}{int(match.group(4)) + SITE}{match.group(5)}"

    nets_start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))

    def net_line(instance, pin):
        token = f"( {instance} {pin} )"
        for index in range(nets_start, len(lines)):
            if token in lines[index]:
                return index, token
        sys.exit(f"eco_plant: {token} not found")

    def net_start(index):
        # A net's pins can run over several lines after its "- name" line.
        while not lines[index].lstrip().startswith("- "):
            index -= 1
        return index

    if kind == "move":
        for index in counted[:count]:
            move(index)
    elif kind == "clock":
        # The first register moves one site and takes the clock net of the
        # first register on another net.
        index, name = registers[0]
        move(index)
        own, token = net_line(name, "CLK")
        for _, other in registers[1:]:
            line, other_token = net_line(other, "CLK")
            if net_start(line) != net_start(own):
                break
        lines[own] = lines[own].replace(" " + token, "", 1)
        lines[line] = lines[line].replace(other_token, f"{other_token} {token}", 1)
    elif kind == "scan":
        # Two registers swap their scan inputs, and the first moves one site.
        (first_index, first), (_, second) = registers[0], registers[1]
        move(first_index)
        first_line, first_token = net_line(first, "SCD")
        second_line, second_token = net_line(second, "SCD")
        lines[first_line] = lines[first_line].replace(first_token, "@@", 1)
        lines[second_line] = lines[second_line].replace(second_token, first_token, 1)
        lines[first_line] = lines[first_line].replace("@@", second_token, 1)
    else:
        sys.exit(f"eco_plant: unknown case {kind}")

    with open(planted_file, "w") as planted:
        planted.writelines(lines)
    print(f"eco_plant: {kind} {count} planted in {planted_file}")


if __name__ == "__main__":
    main()
