#!/usr/bin/env bash
# ==============================================================================
# congestion_faults.sh  the congestion report reader on good and bad reports
# ==============================================================================
#
# Runs flow/congestion.tcl, as the global route, route repair and ECO stages
# use it, on the reports in tests/cases/congestion and on a missing report.
# Each case gives the check, the report, and PASS or the words that its
# failure must print.

set -u

cases=tests/cases/congestion
checks=(
    "congestion_over_capacity  missing.rpt        PASS"
    "no_congestion  missing.rpt        PASS"
    "congestion_over_capacity  at_capacity.rpt    PASS"
    "no_congestion  at_capacity.rpt    overflows in 3 gcells"
    "congestion_over_capacity  over_capacity.rpt  overflows in 1 gcells"
    "congestion_over_capacity  unknown_line.rpt   line 5 is not understood"
    "no_congestion  unknown_line.rpt   line 5 is not understood"
    "congestion_over_capacity  no_usage.rpt       1 entries, 0 with capacity and usage"
    "congestion_over_capacity  empty.rpt          is empty"
)

if ! command -v tclsh > /dev/null; then
    echo "FAIL tclsh is not installed"
    exit 1
fi

passed=0
failed=0
for entry in "${checks[@]}"; do
    read -r check report words <<< "$entry"
    output=$(tclsh <<TCL 2>&1
source flow/congestion.tcl
if {[catch {check_$check $cases/$report} message]} {
    puts "ERROR \$message"
    exit 1
}
puts "PASS"
TCL
    )
    status=$?
    if [ "$words" = PASS ]; then
        if [ $status -eq 0 ] && [ "$output" = PASS ]; then
            echo "PASS $check on $report passes"
            passed=$((passed + 1))
        else
            echo "FAIL $check on $report: $output"
            failed=$((failed + 1))
        fi
    elif [ $status -eq 0 ]; then
        echo "FAIL $check on $report: the check passed"
        failed=$((failed + 1))
    elif grep -q -- "$words" <<< "$output"; then
        echo "PASS $check on $report is caught"
        passed=$((passed + 1))
    else
        echo "FAIL $check on $report: stopped without '$words': $output"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
