#!/usr/bin/env bash
# ==============================================================================
# unit_faults.sh  make unit on planted faults of the unit cases
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

FAULT_DIR=${FAULT_DIR:-build/unit_faults}

# Each fault is planted in its own copy of the tree, because the benches read
# their cases from fixed paths under tests/cases.
copy_tree() {
    local tree=$1
    rm -rf "$tree"
    mkdir -p "$tree/tests/cases"
    cp -r Makefile design.json tools eco rtl scripts "$tree/"
    cp -r tests/unit "$tree/tests/"
    cp -r tests/cases/unit_* tests/cases/workload_lanes2 "$tree/tests/cases/"
}

failed=0

# The runs named must fail with the reason given, and every other run must
# still pass.
expect_fail() {
    local fault=$1
    local reason=$2
    shift 2
    local tree=$FAULT_DIR/$fault
    local log=$FAULT_DIR/$fault.log
    if make -C "$tree" unit > "$log" 2>&1; then
        echo "FAIL  $fault: make unit passed, see $log"
        failed=1
        return
    fi
    for run in "$@"; do
        if ! grep -q "^FAIL  $run (.*): $reason" "$log"; then
            echo "FAIL  $fault: $run did not fail with '$reason', see $log"
            failed=1
            return
        fi
    done
    if [ "$(grep -c '^FAIL  ' "$log")" -ne $# ] || ! grep -q '^[1-9][0-9]* passed' "$log"; then
        echo "FAIL  $fault: other runs failed too, see $log"
        failed=1
        return
    fi
    grep "^FAIL  " "$log" | sed "s/^FAIL  /PASS  $fault: /"
}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# LOST expected to wrap after 65,540 events instead of holding at 65,535
copy_tree "$FAULT_DIR/lost_wraps"
counters=$FAULT_DIR/lost_wraps/tests/cases/unit_acq_regs/counters.hex
sed -i 's/^09_00010004_0000ffff$/09_00010004_00000004/' "$counters"
if grep -q '^09_00010004_00000004$' "$counters"; then
    expect_fail lost_wraps 'exit 1' acq_regs_lanes1 acq_regs_lanes2
else
    echo "FAIL  lost_wraps: the LOST line of counters.hex was not found"
    failed=1
fi

# One expected output word of the transform changed
copy_tree "$FAULT_DIR/fft_word"
expected=$FAULT_DIR/fft_word/tests/cases/unit_acq_fft/expected.hex
sed -i '2s/^ffacffa2$/ffacffa3/' "$expected"
if sed -n 2p "$expected" | grep -q '^ffacffa3$'; then
    expect_fail fft_word 'exit 1' acq_fft
else
    echo "FAIL  fft_word: the first word of expected.hex was not found"
    failed=1
fi

# A case file of the code unit missing
copy_tree "$FAULT_DIR/code_missing"
rm "$FAULT_DIR/code_missing/tests/cases/unit_acq_code/control.hex"
expect_fail code_missing 'a case file could not be read' acq_code

exit $failed
