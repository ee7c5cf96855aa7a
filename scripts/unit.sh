#!/usr/bin/env bash
# ==============================================================================
# unit.sh  verdicts of the unit testbench logs
# ==============================================================================

set -u

for name in UNIT_DIR TIMEOUT_S UNREAD; do
    if [ -z "${!name:-}" ]; then
        echo "UNIT FAIL $name is not set"
        exit 1
    fi
done
if [ $# -eq 0 ]; then
    echo "UNIT FAIL no runs named"
    exit 1
fi

# Lines that each bench prints on success
pass_line() {
    case $1 in
        acq_code | acq_corner | acq_fft | acq_lane | acq_surfaces | acq_result_lanes[12])
            echo '^BENCH PASS$' ;;
        acq_ctrl_lanes[12])
            echo "^acq_ctrl_tb LANES=${1#acq_ctrl_lanes}: PASS\$" ;;
        acq_regs_lanes[12])
            echo "^acq_regs_tb LANES=${1#acq_regs_lanes}: PASS at " ;;
    esac
}

# Lines that any bench prints on a mismatch, a watchdog or an error count
FAIL_LINES='BENCH FAIL|^ERROR |watchdog|LANES=[0-9]+: [0-9]+ errors$'

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

passed=0
failed=0
for run in "$@"; do
    log=$UNIT_DIR/$run.log
    pass=$(pass_line "$run")
    status=
    milliseconds=
    if [ -f "$UNIT_DIR/$run.status" ]; then
        read -r status milliseconds < "$UNIT_DIR/$run.status"
    fi
    seconds=$(awk -v ms="${milliseconds:-0}" 'BEGIN { printf "%.1f", ms / 1000 }')

    reason=
    if [ -z "$pass" ]; then
        reason="no pass line is known for this run"
    elif [ ! -f "$log" ] || [ -z "$status" ]; then
        reason="no log or status, the run did not finish"
    elif [ "$status" -eq 124 ]; then
        reason="timed out after $TIMEOUT_S s"
    elif grep -qF "$UNREAD" "$log"; then
        reason="a case file could not be read"
    elif [ "$status" -ne 0 ]; then
        reason="exit $status"
    elif grep -qE "$FAIL_LINES" "$log"; then
        reason="fail line: $(grep -m 1 -E "$FAIL_LINES" "$log")"
    elif ! grep -qE "$pass" "$log"; then
        reason="no pass line"
    fi

    if [ -z "$reason" ]; then
        passed=$((passed + 1))
        echo "PASS  $run ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $run ($seconds s): $reason, see $log"
        tail -n 5 "$log" 2>/dev/null | sed 's/^/      /'
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
