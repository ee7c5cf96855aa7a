#!/usr/bin/env bash
# ==============================================================================
# formal_faults.sh  formal proofs on planted faults
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

FAULT_DIR=${FAULT_DIR:-build/formal_faults}

copy_tree() {
    local tree=$1
    rm -rf "$tree"
    mkdir -p "$tree/tests" "$tree/scripts"
    cp -r rtl "$tree/"
    cp -r tests/formal "$tree/tests/"
    cp scripts/formal.sh "$tree/scripts/"
}

failed=0

# The job named must fail with the verdict given, on the assertion given
expect_fail() {
    local fault=$1
    local job=$2
    local verdict=$3
    local assertion=$4
    local log=$FAULT_DIR/$fault.log
    if bash "$FAULT_DIR/$fault/scripts/formal.sh" "$job" > "$log" 2>&1; then
        echo "FAIL  $fault: the $job proof passed, see $log"
        failed=1
    elif ! grep -qF "FORMAL FAIL $job: $verdict" "$log" || ! grep -q "failed assertion .*$assertion" "$log"; then
        echo "FAIL  $fault: the $job proof did not fail with '$verdict' on $assertion, see $log"
        failed=1
    else
        echo "PASS  $fault: $(grep "^FORMAL FAIL $job" "$log" | sed 's/ (exit.*//; s/^FORMAL FAIL //')"
        grep 'failed assertion' "$log" | head -n 2
    fi
}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The premise claims the next code phase instead of the same one
copy_tree "$FAULT_DIR/false_premise"
checker=$FAULT_DIR/false_premise/tests/formal/doppler_premise.sv
sed -i 's/write_addr\[8:1\] == past_addr\[8:1\]);/write_addr[8:1] == past_addr[8:1] + 8'"'"'d1);/' "$checker"
if grep -q "past_addr\[8:1\] + 8'd1);" "$checker"; then
    expect_fail false_premise doppler_premise 'DONE (UNKNOWN' 'premise'
else
    echo "FAIL  false_premise: the premise was not found in $checker"
    failed=1
fi

# The miter without the premise and without the two merged_c asserts that
# rest on it, so that the mutant must show at an output
copy_tree "$FAULT_DIR/no_premise"
miter=$FAULT_DIR/no_premise/tests/formal/lane_miter.sv
sed -i '/^    premise : assume/,/;$/d; /^    mutant_merged_c : assert/,/;$/d; /^    merged_c_read : assert/,/;$/d' "$miter"
if ! grep -q 'premise : assume\|mutant_merged_c : assert\|merged_c_read : assert' "$miter" &&
   grep -q 'out_peak_c : assert' "$miter"; then
    expect_fail no_premise lane_miter 'DONE (FAIL' 'out_'
else
    echo "FAIL  no_premise: the premise was not removed from $miter"
    failed=1
fi

# The corner group clock stopped during reset, so that the never-reset
# sampled_valid of the mutant reaches captured_valid after the reset
copy_tree "$FAULT_DIR/corner_clock_stopped"
sequencer=$FAULT_DIR/corner_clock_stopped/rtl/acq_ctrl.sv
sed -i "s/^      en_corner   <= 1'b1;/      en_corner   <= 1'b0;/" "$sequencer"
if grep -q "^      en_corner   <= 1'b0;" "$sequencer"; then
    expect_fail corner_clock_stopped sampled_valid_reset 'DONE (FAIL' 'corner_sampled_valid'
    expect_fail corner_clock_stopped sampled_valid_reset_dual 'DONE (FAIL' 'corner_sampled_valid'
else
    echo "FAIL  corner_clock_stopped: the reset value of en_corner was not found in $sequencer"
    failed=1
fi

# The interpolator's input registers load at every edge, so that the edges
# that one copy alone takes in reset change them
copy_tree "$FAULT_DIR/interpolator_free_load"
interpolator=$FAULT_DIR/interpolator_free_load/rtl/acq_interpolator.sv
sed -i 's/^    if (load) begin$/    if (1'"'"'b1) begin/' "$interpolator"
if grep -q "^    if (1'b1) begin$" "$interpolator"; then
    expect_fail interpolator_free_load interpolator_reset 'DONE (FAIL' '\(coefficients\|samples\)'
else
    echo "FAIL  interpolator_free_load: the load condition was not found in $interpolator"
    failed=1
fi

# The corner's inverse read data loads at every edge, so that the edges that
# the design alone takes in reset change an output
copy_tree "$FAULT_DIR/inverse_free_load"
corner=$FAULT_DIR/inverse_free_load/rtl/acq_corner.sv
sed -i 's/^    if (inverse_pipe\[3\]) begin$/    if (1'"'"'b1) begin/' "$corner"
if grep -q "^    if (1'b1) begin$" "$corner"; then
    expect_fail inverse_free_load en_corner_reset 'DONE (FAIL' 'out_inv_'
else
    echo "FAIL  inverse_free_load: the load condition of inv_re was not found in $corner"
    failed=1
fi

[ $failed -eq 0 ]
