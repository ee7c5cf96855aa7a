#!/usr/bin/env bash
# ==============================================================================
# floorplan_faults.sh  the floorplan check fails on each planted fault
# ==============================================================================

set -u

placed=$1
case_dir=$BUILD_DIR/floorplan_faults
mkdir -p "$case_dir"
python3 tests/floorplan_faults.py "$placed" "$case_dir" || exit 1

# Fault, then the check that must fail on it
faults=(
    "orientation macro_orientation"
    "keepouts    keepouts"
    "pin_edge    pin_edges"
    "utilization utilization"
    "core_size   core_area"
    "die_size    die_area"
    "scan_chain  scan_chains"
)

passed=0
failed=0
for entry in "${faults[@]}"; do
    read -r fault check <<< "$entry"
    log=$case_dir/$fault.log
    if PLACED_DEF=$case_dir/$fault.def $OPENROAD -no_init -no_splash -exit flow/check_floorplan.tcl > "$log" 2>&1; then
        echo "FAIL $fault: the check passed"
        failed=$((failed + 1))
    elif grep -q "^FAIL $check" "$log"; then
        echo "PASS $fault is caught by $check"
        passed=$((passed + 1))
    else
        echo "FAIL $fault: $check did not fail, see $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
