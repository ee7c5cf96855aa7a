#!/usr/bin/env python3
# ==============================================================================
# saif_pins.py  net activity of a flat netlist onto cell pins
# ==============================================================================
"""The simulator writes the activity of a flat netlist by net, and the timer
reads it only by pin. Each net's figures are copied to every cell pin on it."""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"])+')
INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)
NET = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?')
CONSTANT = re.compile(r"\d*'[bhdo][0-9a-fA-FxXzZ_]+$")


def fail(message):
    sys.exit(f"saif_pins: {message}")


# ------------------------------------------------------------------------------
# Activity by net
# ------------------------------------------------------------------------------

def parse_tree(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail("unbalanced parentheses in the activity file")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        fail("the activity file is not one SAIF tree")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path, scope):
    tree = parse_tree(open(path).read())
    if not tree or tree[0] != "SAIFILE":
        fail(f"{path} is not a SAIF file")
    header = [item for item in tree[1:] if isinstance(item, list) and item and item[0] != "INSTANCE"]
    node = tree
    for level in scope:
        found = [item for item in node[1:]
                 if isinstance(item, list) and item[:1] == ["INSTANCE"] and unescape(item[1]) == level]
        if len(found) != 1:
            fail(f"{path} has no instance {level} of the scope {'/'.join(scope)}")
        node = found[0]
    nets = {}
    for item in node[2:]:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                figures = {field[0]: field[1] for field in entry[1:] if isinstance(field, list)}
                if not {"T0", "T1", "TC"} <= figures.keys():
                    fail(f"net {entry[0]} has no T0, T1 or TC")
                nets[unescape(entry[0])] = figures
    if not nets:
        fail(f"{path} holds no net under {'/'.join(scope)}")
    return header, nets


# ------------------------------------------------------------------------------
# Pins by net
# ------------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\bmodule\s.*?;(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"{path} holds no module")
    cells = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"cannot read this statement of {path}: {statement[:120]}")
        _, name, connections = match.groups()
        pins = []
        for pin, net in PIN.findall(connections):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - index}]", bit))
            elif net:
                pins.append((pin, net))
        pins = [(pin, net) for pin, net in pins if not CONSTANT.match(net)]
        for pin, net in pins:
            if not NET.fullmatch(net):
                fail(f"cannot read the net {net} on {name}/{pin} in {path}")
        cells.append((name.lstrip("\\"), [(pin, net.lstrip("\\")) for pin, net in pins]))
    if not cells:
        fail(f"{path} holds no cell")
    return cells


# ------------------------------------------------------------------------------
# Activity by pin
# ------------------------------------------------------------------------------

# The timer takes dots and dollars as they are, and brackets escaped.
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def figures_text(figures):
    return " ".join(f"({key} {figures[key]})" for key in ("T0", "T1", "TX", "TC") if key in figures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("scope", help="instance path of the design, such as acq_tb/dut")
    parser.add_argument("output")
    parser.add_argument("--least", type=float, default=95.0, help="least share of pins with activity, in percent")
    options = parser.parse_args()

    scope = options.scope.split("/")
    header, nets = read_activity(options.activity, scope)
    cells = read_netlist(options.netlist)

    total = 0
    found = 0
    lines = []
    for name, pins in cells:
        entries = []
        for pin, net in pins:
            total += 1
            if net in nets:
                found += 1
                entries.append(f"      ({escape(pin)} {figures_text(nets[net])})")
        if entries:
            lines.append(f"    (INSTANCE {escape(name)}\n     (NET\n" + "\n".join(entries) + "\n     )\n    )")

    share = 100.0 * found / total
    print(f"saif_pins: {found} of {total} cell pins have activity ({share:.1f}%)")
    if share < options.least:
        fail(f"only {share:.1f}% of cell pins have activity, below {options.least}%")

    ports = "\n".join(f"    ({escape(net)} {figures_text(figures)})" for net, figures in nets.items())
    with open(options.output, "w") as out:
        out.write("(SAIFILE\n")
        for item in header:
            out.write("(" + " ".join(part if isinstance(part, str) else "(" + " ".join(part) + ")"
                                     for part in item) + ")\n")
        for level in scope:
            out.write(f"(INSTANCE {escape(level)}\n")
        out.write("  (NET\n" + ports + "\n  )\n")
        out.write("\n".join(lines) + "\n")
        out.write(")\n" * len(scope))
        out.write(")\n")


if __name__ == "__main__":
    main()
