#!/usr/bin/env bash
# ==============================================================================
# route_repair_faults.sh  route repair stops on each planted fault
# ==============================================================================

set -u

stage=${STAGE_SCRIPT:-flow/route_repair.tcl}
work=${BUILD_DIR:-build}/faults/route_repair

if ! command -v tclsh > /dev/null; then
    echo "FAIL tclsh is not installed"
    exit 1
fi

# Fault, then the words that the stage's stop must print
faults=(
    "antenna_short   routing violations remain"
    "antenna_silent  no violation report"
    "first_short     routing violations remain"
    "electrical_left slew and capacitance violations remain after 3 rounds"
)

passed=0
failed=0
mkdir -p "$work"

rm -rf "${work:?}/clean"
if output=$(FAULT=clean WORK_DIR=$work/clean STAGE_SCRIPT=$stage tclsh tests/route_repair_stubs.tcl 2>&1) \
    && grep -q "STAGE COMPLETED" <<< "$output" \
    && grep -q "0 routing violations and 0 antenna violations" "$work/clean/route_repair/route_repair.txt"; then
    echo "PASS clean stage completes with its counts"
    passed=$((passed + 1))
else
    echo "FAIL clean stage: $(tail -n 3 <<< "$output")"
    failed=$((failed + 1))
fi

for entry in "${faults[@]}"; do
    read -r fault words <<< "$entry"
    rm -rf "${work:?}/$fault"
    output=$(FAULT=$fault WORK_DIR=$work/$fault STAGE_SCRIPT=$stage tclsh tests/route_repair_stubs.tcl 2>&1)
    status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL $fault: the stage completed"
        failed=$((failed + 1))
    elif grep -qF -- "$words" <<< "$output"; then
        echo "PASS $fault stops the stage"
        passed=$((passed + 1))
    else
        echo "FAIL $fault: stopped without '$words': $(tail -n 2 <<< "$output")"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
