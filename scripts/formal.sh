#!/usr/bin/env bash
# ==============================================================================
# formal.sh  verdicts of the formal proofs
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

FORMAL_DIR=build/formal
TIMEOUT_S=${TIMEOUT_S:-120}
SBY=${SBY:-sby}
jobs=("$@")
[ ${#jobs[@]} -gt 0 ] || jobs=(doppler_premise lane_miter sampled_valid_reset sampled_valid_reset_dual
                                interpolator_reset en_corner_reset)

mkdir -p "$FORMAL_DIR"
if ! python3 tests/formal/prepare.py "$FORMAL_DIR/src"; then
    exit 1
fi
if ! python3 tests/formal/reset_mutants.py "$FORMAL_DIR/src"; then
    exit 1
fi

failed=0

for job in "${jobs[@]}"; do
    log=$FORMAL_DIR/$job.log
    if [ ! -f "tests/formal/$job.sby" ]; then
        echo "FORMAL FAIL $job: no tests/formal/$job.sby"
        failed=1
        continue
    fi
    start=$SECONDS
    timeout "$TIMEOUT_S" "$SBY" -f -d "$FORMAL_DIR/$job" "tests/formal/$job.sby" > "$log" 2>&1
    status=$?
    seconds=$((SECONDS - start))

    # Only a proof counts. A failed base case, an induction that does not
    # close, an error and a time-out all fail the job.
    done_line=$(grep -o 'DONE (.*)' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$done_line" = "DONE (PASS, rc=0)" ] &&
       grep -q 'successful proof by k-induction' "$log"; then
        echo "PASS  $job ($seconds s)"
        continue
    fi
    failed=1
    if [ $status -eq 124 ]; then
        echo "FORMAL FAIL $job: timed out after $TIMEOUT_S s, see $log"
    else
        echo "FORMAL FAIL $job: ${done_line:-no verdict} (exit $status, $seconds s), see $log"
    fi
    grep -E 'returned (FAIL|pass|UNKNOWN|ERROR)|failed assertion' "$log" | sed 's/^SBY [0-9:]* \[[^]]*\] summary: */      /'
done

if [ $failed -ne 0 ]; then
    exit 1
fi
echo "FORMAL PASS ${jobs[*]}"
