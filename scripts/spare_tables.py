#!/usr/bin/env python3
# ==============================================================================
# spare_tables.py  spare cluster tables of one layout for the specification
# ==============================================================================

import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"spare_tables: {message}")


def read_lines(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text().splitlines()


def clusters(path):
    rows = []
    lines = read_lines(path)
    if not lines or not lines[0].startswith("cluster"):
        fail(f"{path} has no heading")
    for line in lines[1:]:
        if line.startswith("grid pass") or line.startswith("no cluster in"):
            continue
        fields = line.split()
        if len(fields) != 7 or not re.fullmatch(r"spare_\d+", fields[0]):
            fail(f"cannot read '{line}' in {path}")
        name, placement, cells, x, y, region, clock = fields
        rows.append(dict(name=name, placement=placement, cells=cells, x=float(x), y=float(y),
                         region=region, clock=clock.replace("\\", "")))
    if not rows:
        fail(f"no clusters in {path}")
    return rows


def chains(path):
    found = {}
    lines = read_lines(path)
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3 or not re.fullmatch(r"spare_\d+_reg_[ab]", fields[0]):
            fail(f"cannot read '{line}' in {path}")
        found[fields[0]] = (int(fields[1]), int(fields[2]))
    return found


def reach(path):
    text = "\n".join(read_lines(path))
    cell = re.search(r"largest distance from a standard cell ([0-9.]+) um", text)
    row = re.search(r"largest distance from a free row point ([0-9.]+) um", text)
    if not cell or not row:
        fail(f"no distances in {path}")
    kept = re.findall(r"free row point in (\S+), which holds no cluster, ([0-9.]+) um", text)
    return float(cell.group(1)), float(row.group(1)), kept


SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__s?df")
SPARE_REGISTER = re.compile(r"spare_\d+_reg_[ab]")


def group_reach(path):
    """For each clock group of the legal placement, before the clock tree
    (the net on the registers' clock pins), the largest Manhattan distance
    from a register of the group to the nearest spare register of the same
    group, between placement origins."""
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    try:
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    except (AttributeError, ValueError):
        fail(f"no units, components or nets in {path}")
    places = {}
    for entry in components.split(";")[1:]:
        match = re.match(r"\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            if SEQUENTIAL.match(master):
                places[name] = (int(x) / units, int(y) / units)
        elif entry.strip():
            fail(f"cannot read the component '{entry.strip()[:60]}' in {path}")
    if not places:
        fail(f"no registers in {path}")
    groups = {}
    for entry in nets.split(";")[1:]:
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
            if pin == "CLK" and inst in places:
                groups.setdefault(match.group(1).replace("\\", ""), []).append(inst)
    clocked = sum(len(members) for members in groups.values())
    if clocked != len(places):
        fail(f"{len(places) - clocked} registers of {path} have no clock net")
    rows = []
    for group, members in sorted(groups.items()):
        spares = [places[name] for name in members if SPARE_REGISTER.fullmatch(name)]
        design = [places[name] for name in members if not SPARE_REGISTER.fullmatch(name)]
        if not design:
            continue
        if spares:
            distances = [min(abs(x - sx) + abs(y - sy) for sx, sy in spares) for x, y in design]
            largest = max(distances)
            beyond = sum(1 for distance in distances if distance > 150.0)
        else:
            largest, beyond = None, len(design)
        rows.append((group, len(design), len(spares), largest, beyond))
    return rows


def densities(path):
    found = []
    for line in read_lines(path)[1:]:
        fields = line.split()
        if fields and fields[0] == "worst":
            continue
        if len(fields) != 4 or not fields[1].endswith("%"):
            fail(f"cannot read '{line}' in {path}")
        found.append((fields[0], fields[1]))
    return found


def paths(path):
    lines = read_lines(path)
    worst = re.match(r"worst setup slack (-?[0-9.]+) ns", lines[0] if lines else "")
    if not worst:
        fail(f"no worst slack in {path}")
    rows = []
    tightest = []
    section = "gates"
    for line in lines[2:]:
        if line == "tightest endpoints":
            section = "tightest"
            continue
        fields = line.split()
        if section == "gates":
            if len(fields) != 5:
                fail(f"cannot read '{line}' in {path}")
            rows.append(fields)
        elif len(fields) == 2:
            tightest.append(fields)
        else:
            fail(f"cannot read '{line}' in {path}")
    if len(rows) != 9:
        fail(f"{path} gives {len(rows)} gates, not 9")
    return float(worst.group(1)), rows, tightest


def table(headings, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spare_tables.py BUILD_DIR SPARE_PATHS RUN OUTPUT")
    build = Path(sys.argv[1])
    tight = paths(Path(sys.argv[2]))
    run = sys.argv[3]
    output = Path(sys.argv[4])

    rows = clusters(build / "global_place" / "spares.txt")
    registers = chains(build / "global_place" / "spare_chains.txt")
    cell_distance, row_distance, kept = reach(build / "place" / "spare_reach.txt")
    regions = densities(build / "place" / "density.txt")
    group_rows = group_reach(build / "place" / "place.def")

    cluster_rows = []
    for row in rows:
        members = []
        for register in ("reg_a", "reg_b"):
            name = f"{row['name']}_{register}"
            if row["cells"] == "full":
                if name not in registers:
                    fail(f"{name} is in no scan chain")
                members.append(f"{registers[name][0]}")
            elif name in registers:
                fail(f"{name} stands in a gates-only cluster")
        cells = "15" if row["cells"] == "full" else "13, gates only"
        clock = "none" if row["clock"] == "-" else f"``{row['clock']}``"
        chain = ", ".join(members) if members else "none"
        cluster_rows.append([row["name"], row["placement"], cells, f"{row['x']:.1f}", f"{row['y']:.1f}",
                             row["region"], clock, chain])

    full = sum(1 for row in rows if row["cells"] == "full")
    grid = sum(1 for row in rows if row["placement"] == "grid")
    lines = [
        ".. " + "=" * 74,
        f".. {output.name}",
        f".. Generated by scripts/spare_tables.py from the reports of layout {run}, do not edit",
        ".. " + "=" * 74,
        "",
        ".. table summary",
        "",
    ]
    summary = [
        ["Clusters", f"{len(rows)} ({grid} by the grid pass, {len(rows) - grid} by region area)"],
        ["Full clusters", f"{full}, with {2 * full} spare registers"],
        ["Gates-only clusters", f"{len(rows) - full}"],
        ["Largest distance, standard cell to cluster", f"{cell_distance:.1f} um"],
        ["Largest distance, free row point to cluster", f"{row_distance:.1f} um, outside the regions below"],
    ]
    for region, distance in kept:
        summary.append([f"Largest distance in {region}, which holds no cluster", f"{float(distance):.1f} um"])
    lines += table(["Figure", f"Layout {run}"], summary)
    lines += ["", ".. table clusters", ""]
    lines += table(["Cluster", "Pass", "Cells", "x (um)", "y (um)", "Region", "Register clock", "Chains"],
                   cluster_rows)
    worst, gate_rows, tightest = tight
    lines += ["", ".. table paths", ""]
    lines += table(["Spare gate", "First spare", "Endpoints with less", "At 350 um", "Endpoints with less"],
                   [[f"``{cell}``", f"{float(first):.3f} ns", count, f"{float(far):.3f} ns", far_count]
                    for cell, first, count, far, far_count in gate_rows])
    lines += ["", ".. table tightest", ""]
    lines += table(["Endpoint", "Setup slack"], [[f"``{pin}``", f"{float(slack):.3f} ns"] for pin, slack in tightest[:5]])
    lines += ["", ".. table groups", ""]
    lines += table(["Clock group", "Registers", "Spare registers", "Largest distance", "Registers beyond 150 um"],
                   [[f"``{group}``", count, spares, "no spare register" if largest is None else f"{largest:.1f} um",
                     beyond] for group, count, spares, largest, beyond in group_rows])
    lines += ["", ".. table densities", ""]
    lines += table(["Region", "Density with spares"], [list(region) for region in regions])
    output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
