#!/usr/bin/env python3
# ==============================================================================
# fault_needs.py  built files that the planted faults read
# ==============================================================================

import argparse
import os
import subprocess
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


def patches_of(config):
    with open(config, "rb") as handle:
        faults = tomllib.load(handle).get("fault", [])
    return [(fault.get("name", "?"), fault["patch"]) for fault in faults if "patch" in fault]


def stale_patches(configs):
    """Faults whose patch no longer applies to the checkout, which the
    faults check of a release run would report as an error."""
    stale = []
    seen = set()
    for config in configs:
        for name, patch in patches_of(config):
            if patch in seen:
                continue
            seen.add(patch)
            if not os.path.isfile(patch):
                stale.append(f"{name}: no patch {patch}")
                continue
            try:
                with open(patch, "rb") as handle:
                    result = subprocess.run(["patch", "-p1", "--dry-run", "--force", "--silent"], stdin=handle,
                                            capture_output=True, text=True, timeout=60)
            except (OSError, subprocess.TimeoutExpired) as error:
                stale.append(f"{name}: patch could not run ({error})")
                continue
            if result.returncode != 0:
                reason = (result.stdout + result.stderr).strip().splitlines()
                stale.append(f"{name}: {patch} does not apply ({reason[-1] if reason else 'no output'})")
    return stale


parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true", help="fail on a missing file or a stale patch")
parser.add_argument("--patches", action="store_true", help="fail on a stale patch only")
parser.add_argument("configs", nargs="+")
args = parser.parse_args()

paths = []
for config in args.configs:
    if not os.path.isfile(config):
        # A listing becomes make's prerequisites, in trees without the
        # configurations too, so only the check reports the missing file.
        if args.check or args.patches:
            print(f"FAULT INPUTS FAIL: no configuration {config}")
        sys.exit(1)
    paths += [path for path in needs_of(config) if path not in paths]

if not args.check and not args.patches:
    print(" ".join(paths))
    sys.exit(0)

stale = stale_patches(args.configs)
for line in stale:
    print(f"FAULT INPUTS FAIL: {line}")
patch_count = len({patch for config in args.configs for _, patch in patches_of(config)})
if args.patches:
    if stale:
        sys.exit(1)
    print(f"FAULT PATCHES PASS: {patch_count} patches of {', '.join(args.configs)} apply")
    sys.exit(0)

missing = [path for path in paths if not os.path.isfile(path)]
for path in missing:
    print(f"FAULT INPUTS FAIL: missing {path}")
if missing or stale:
    sys.exit(1)
print(f"FAULT INPUTS PASS: {len(paths)} files and {patch_count} patches of {', '.join(args.configs)}")
