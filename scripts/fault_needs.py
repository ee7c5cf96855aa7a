#!/usr/bin/env python3
# ==============================================================================
# fault_needs.py  built files that the planted faults read
# ==============================================================================

import argparse
import os
import sys
import tomllib


def needs_of(config):
    with open(config, "rb") as handle:
        faults = tomllib.load(handle).get("fault", [])
    paths = []
    for fault in faults:
        for path in fault.get("needs", []):
            if path not in paths:
                paths.append(path)
    return paths


parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true", help="fail on a missing file")
parser.add_argument("configs", nargs="+")
args = parser.parse_args()

paths = []
for config in args.configs:
    if not os.path.isfile(config):
        # A listing becomes make's prerequisites, in trees without the
        # configurations too, so only the check reports the missing file.
        if args.check:
            print(f"FAULT INPUTS FAIL: no configuration {config}")
        sys.exit(1)
    paths += [path for path in needs_of(config) if path not in paths]

if not args.check:
    print(" ".join(paths))
    sys.exit(0)

missing = [path for path in paths if not os.path.isfile(path)]
for path in missing:
    print(f"FAULT INPUTS FAIL: missing {path}")
if missing:
    sys.exit(1)
print(f"FAULT INPUTS PASS: {len(paths)} files of {', '.join(args.configs)}")
