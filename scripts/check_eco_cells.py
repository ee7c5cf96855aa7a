#!/usr/bin/env python3
# ==============================================================================
# check_eco_cells.py  cells touched by the ECO, clocks and chains
# ==============================================================================

import argparse
import math
import re
import sys

LIMIT_SHARE = 0.03
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)_")


def fail(message):
    print(f"ECO CELLS FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------

def read_pin_directions(lef_file):
    directions = {}
    macro = pin = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not directions:
        fail(f"no cells in {lef_file}")
    return directions


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_def(def_file):
    cells = {}
    nets = {}
    section = None
    statement = ""
    with open(def_file) as layout:
        for line in layout:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                statement = ""
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if not match:
                    fail(f"{def_file}: unparsed component {text.strip()[:80]}")
                cells[unescape(match.group(1))] = (match.group(2), place.groups()[1:] if place else None)
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    fail(f"{def_file}: unparsed net {text.strip()[:80]}")
                head = text.split("+", 1)[0]
                pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                nets[unescape(match.group(1))] = pins
    if not cells or not nets:
        fail(f"{def_file}: no components or no nets")
    return cells, nets


# ------------------------------------------------------------------------------
# Registers, clocks and scan chains
# ------------------------------------------------------------------------------

def is_register(master, directions):
    pins = directions.get(master, {})
    return "CLK" in pins and ("Q" in pins or "Q_N" in pins)


def is_repeater(master, directions):
    pins = directions.get(master, {})
    return sorted(pins.items()) in ([("A", "INPUT"), ("X", "OUTPUT")], [("A", "INPUT"), ("Y", "OUTPUT")])


def registers_of(def_file, directions):
    cells, nets = read_def(def_file)
    pin_net = {}
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = cells.get(inst, (None,))[0]
            if master is None:
                fail(f"{def_file}: net {net} names the unknown cell {inst}")
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
        for inst, pin in pins:
            if inst == "PIN" and net not in drivers:
                drivers[net] = ("PIN", pin)

    registers = {name for name, (master, _) in cells.items() if is_register(master, directions)}

    # Each register's scan source, traced back through buffers, inverters and
    # delay cells to a register or a port.
    source = {}
    for name in registers:
        if "SCD" not in directions[cells[name][0]]:
            continue
        net = pin_net.get((name, "SCD"))
        for _ in range(64):
            if net is None or net not in drivers:
                source[name] = None
                break
            inst, pin = drivers[net]
            if inst == "PIN":
                source[name] = "port " + pin
                break
            if inst in registers:
                source[name] = inst
                break
            if not is_repeater(cells[inst][0], directions):
                source[name] = "cell " + inst
                break
            net = pin_net.get((inst, "A"))
        else:
            fail(f"{def_file}: scan input of {name} not traced")

    following = {}
    for name, origin in source.items():
        if origin is not None:
            following.setdefault(origin, []).append(name)
    chains = {}
    for origin in sorted(following):
        match = re.fullmatch(r"port scan_in\[(\d+)\]", origin)
        if not match:
            continue
        order = []
        current = origin
        while current in following:
            if len(following[current]) != 1:
                fail(f"{def_file}: {current} feeds {len(following[current])} scan inputs")
            current = following[current][0]
            if current in order:
                fail(f"{def_file}: scan chain {match.group(1)} loops at {current}")
            order.append(current)
        chains[int(match.group(1))] = order

    position = {}
    for chain, order in chains.items():
        for index, name in enumerate(order):
            position[name] = (chain, index)
    clock = {name: pin_net.get((name, "CLK")) for name in registers}
    return cells, registers, clock, position, chains


def read_chain_list(chain_file):
    chains = {}
    with open(chain_file) as listing:
        for line in listing:
            match = re.match(r"chain\s+(\d+)\s+(\d+) registers\s+first\s+(\S+)\s+last\s+(\S+)", line)
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), unescape(match.group(3)), unescape(match.group(4)))
            elif line.strip():
                fail(f"{chain_file}: unparsed line {line.strip()[:80]}")
    if not chains:
        fail(f"{chain_file}: no chains")
    return chains


def count_synthesized(netlist):
    count = 0
    with open(netlist) as verilog:
        for line in verilog:
            if re.match(r"\s*sky130_fd_sc_hd__\S+\s", line):
                count += 1
    if not count:
        fail(f"{netlist}: no standard cells")
    return count


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="first revision's final DEF")
    parser.add_argument("--eco", required=True, help="ECO's final DEF")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef", required=True, help="cell LEF")
    parser.add_argument("--chains", required=True, help="chain list of the scan stitching")
    parser.add_argument("--except-out", help="writes the touched cells as a TOML list")
    arguments = parser.parse_args()

    directions = read_pin_directions(arguments.lef)
    synthesized = count_synthesized(arguments.synth)
    limit = math.floor(LIMIT_SHARE * synthesized)

    base_cells, base_registers, base_clock, base_position, _ = registers_of(arguments.base, directions)
    eco_cells, eco_registers, eco_clock, eco_position, eco_chains = registers_of(arguments.eco, directions)

    def counted(cells):
        return {name for name, (master, _) in cells.items() if not PHYSICAL.search(master)}

    base_counted = counted(base_cells)
    eco_counted = counted(eco_cells)
    added = sorted(eco_counted - base_counted)
    removed = sorted(base_counted - eco_counted)
    kept = base_counted & eco_counted
    moved = sorted(name for name in kept if base_cells[name][1] != eco_cells[name][1])
    resized = sorted(name for name in kept if base_cells[name][0] != eco_cells[name][0])
    touched = sorted(set(added) | set(removed) | set(moved) | set(resized))

    failures = []
    if len(touched) > limit:
        failures.append(f"{len(touched)} cells touched, over {limit} (3% of {synthesized} synthesized cells)")

    # Registers
    if base_registers != eco_registers:
        failures.append(f"registers differ: {len(base_registers - eco_registers)} gone, "
                        f"{len(eco_registers - base_registers)} new")
    moved_registers = [name for name in moved if name in base_registers]
    for name in sorted(base_registers & eco_registers):
        if base_clock[name] != eco_clock[name]:
            failures.append(f"{name}: clock net {base_clock[name]} became {eco_clock[name]}")
        if base_position.get(name) != eco_position.get(name):
            failures.append(f"{name}: scan position {base_position.get(name)} became {eco_position.get(name)}")

    # Chains against the stitching's own list
    listed = read_chain_list(arguments.chains)
    for chain, (length, first, last) in sorted(listed.items()):
        order = eco_chains.get(chain, [])
        found = (len(order), order[0] if order else None, order[-1] if order else None)
        if found != (length, first, last):
            failures.append(f"chain {chain}: {found[0]} registers from {found[1]} to {found[2]}, "
                            f"listed {length} from {first} to {last}")

    print(f"{'counted base (synthesized cells)':36s} {synthesized:>8,d}")
    print(f"{'limit (3%)':36s} {limit:>8,d}")
    print(f"{'first revision cells, taps and fill aside':36s} {len(base_counted):>8,d}")
    print(f"{'added':36s} {len(added):>8,d}")
    print(f"{'removed':36s} {len(removed):>8,d}")
    print(f"{'moved':36s} {len(moved):>8,d}")
    print(f"{'resized':36s} {len(resized):>8,d}")
    print(f"{'touched (each cell once)':36s} {len(touched):>8,d}")
    print(f"{'registers moved':36s} {len(moved_registers):>8,d}")
    print(f"{'registers checked (clock, chain)':36s} {len(eco_registers):>8,d}")
    print(f"{'scan chains checked':36s} {len(listed):>8,d}")
    for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names:
            print(f"  {kind:8s} {name} {eco_cells.get(name, base_cells.get(name))[0]}")

    if arguments.except_out:
        with open(arguments.except_out, "w") as out:
            out.write("except = [\n")
            for name in touched:
                out.write(f'    "{name}",\n')
            out.write("]\n")

    if failures:
        for message in failures[:50]:
            print(f"FAIL {message}")
        fail(f"{len(failures)} faults")
    print(f"ECO CELLS PASS: {len(touched)} of at most {limit} cells touched, "
          f"{len(moved_registers)} registers moved, every register on its clock net and chain position")


if __name__ == "__main__":
    main()
