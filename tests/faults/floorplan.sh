#!/usr/bin/env bash
# ==============================================================================
# floorplan.sh  one floorplan fault in the global placement
# ==============================================================================

set -eu -o pipefail

fault=$1
placed=${BUILD_DIR:-build/flow}/global_place/global_place.def
[ -f "$placed" ] || { echo "missing $placed, which make signoff builds"; exit 1; }
cases=${BUILD_DIR:-build/flow}/floorplan_faults
mkdir -p "$cases"
python3 tests/floorplan_faults.py "$placed" "$cases"
mv "$cases/$fault.def" "$placed"
