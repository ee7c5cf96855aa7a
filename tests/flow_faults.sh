#!/usr/bin/env bash
# ==============================================================================
# flow_faults.sh  the flow's checks fail on each planted fault
# ==============================================================================

set -u

log_dir=$BUILD_DIR/faults
mkdir -p "$log_dir"

# Fault, then the words that its failure must print
faults=(
    "unmatched_sdc  match nothing"
    "unconstrained  timing setup is not clean"
    "macro_off_grid off the manufacturing grid"
    "macro_overlap  overlaps"
    "macro_outside  outside the core"
    "supply_pin     supply pins not on their supply net"
    "grid_open      PSM-0069"
)

passed=0
failed=0

if FAULT=clean $LAYOUT_RUN tests/flow_faults.tcl > "$log_dir/clean.log" 2>&1 && grep -q "FLOW CHECKS PASSED" "$log_dir/clean.log"; then
    echo "PASS clean layout passes every check"
    passed=$((passed + 1))
else
    echo "FAIL clean layout: see $log_dir/clean.log"
    failed=$((failed + 1))
fi

for entry in "${faults[@]}"; do
    read -r fault words <<< "$entry"
    if FAULT=$fault $LAYOUT_RUN tests/flow_faults.tcl > "$log_dir/$fault.log" 2>&1; then
        echo "FAIL $fault: the checks passed"
        failed=$((failed + 1))
    elif grep -q -- "$words" "$log_dir/$fault.log"; then
        echo "PASS $fault is caught"
        passed=$((passed + 1))
    else
        echo "FAIL $fault: stopped without '$words', see $log_dir/$fault.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
