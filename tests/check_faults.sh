#!/usr/bin/env bash
# ==============================================================================
# check_faults.sh  the layout's gate-level checks fail on planted faults
# ==============================================================================
#
# Each case runs one check of the project on a bad input and passes only if
# that check fails with its own message:
#   scan_length  the chains report gives chain 3 one register too few, so the
#                shift simulation compares at the wrong cycle
#   unknown      a copy of the netlist drives res_valid with x
#   idle         the workload run stands in for the idle run, so idle power
#                equals full-load power
#
# Inputs (environment): FAULT_DIR, NETLIST, POWER_NETLIST, SPEF (may be
# empty), CHAINS, MODEL_LIST, RTL_FILES, STA, and the simulation commands
# SIM_SCAN, SIM_XCHECK_RTL, SIM_XCHECK_NETLIST, SIM_WORKLOAD, each with the
# placeholder @DIR@ for its working folder.

set -u -o pipefail

for name in FAULT_DIR NETLIST POWER_NETLIST CHAINS MODEL_LIST RTL_FILES STA \
            SIM_SCAN SIM_XCHECK_RTL SIM_XCHECK_NETLIST SIM_WORKLOAD; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL $name is not set"
        exit 1
    fi
done
for file in "$NETLIST" "$POWER_NETLIST" "$CHAINS" "$MODEL_LIST"; do
    if [ ! -f "$file" ]; then
        echo "FAIL missing $file"
        exit 1
    fi
done

passed=0
failed=0

# expect NAME WORDS COMMAND...: the command must fail and print WORDS.
expect() {
    local name=$1 words=$2
    shift 2
    local log=$FAULT_DIR/$name.log
    if "$@" > "$log" 2>&1; then
        echo "FAIL $name: the check passed, see $log"
        failed=$((failed + 1))
    elif grep -q -- "$words" "$log"; then
        echo "PASS $name is caught ($(grep -m1 -- "$words" "$log"))"
        passed=$((passed + 1))
    else
        echo "FAIL $name: stopped without '$words', see $log"
        failed=$((failed + 1))
    fi
}

sub() { echo "${1//@DIR@/$2}"; }

# ------------------------------------------------------------------------------
# Scan chain of the wrong length
# ------------------------------------------------------------------------------

dir=$FAULT_DIR/scan_length
mkdir -p "$dir"
awk '$1 == "chain" && $2 == 3 { $3 = $3 - 1 } { print }' "$CHAINS" > "$dir/chains.txt"
cmp -s "$CHAINS" "$dir/chains.txt" && { echo "FAIL scan_length: the chains report was not changed"; exit 1; }
expect scan_length "SCAN FAIL" env SCAN_DIR="$dir" NETLIST="$NETLIST" CHAINS="$dir/chains.txt" \
    MODEL_LIST="$MODEL_LIST" TIMEOUT_S=600 SIMULATE="$(sub "$SIM_SCAN" "$dir")" bash scripts/scan_sim.sh

# ------------------------------------------------------------------------------
# Unknown control output
# ------------------------------------------------------------------------------

dir=$FAULT_DIR/unknown
mkdir -p "$dir"
count=$(grep -c '\.X(res_valid));' "$NETLIST")
[ "$count" -eq 1 ] || { echo "FAIL unknown: res_valid has $count drivers in $NETLIST"; exit 1; }
sed -e 's/\.X(res_valid));/.X(fault_res_valid));/' \
    -e '0,/^endmodule/s/^endmodule/ wire fault_res_valid;\n assign res_valid = 1'"'"'bx;\nendmodule/' \
    "$NETLIST" > "$dir/netlist.v"
expect unknown "XCHECK FAIL netlist" env XCHECK_DIR="$dir" NETLIST="$dir/netlist.v" MODEL_LIST="$MODEL_LIST" \
    RTL_FILES="$RTL_FILES" TIMEOUT_S=600 SIMULATE_RTL="$(sub "$SIM_XCHECK_RTL" "$dir")" \
    SIMULATE_NETLIST="$(sub "$SIM_XCHECK_NETLIST" "$dir")" bash scripts/xcheck.sh

# ------------------------------------------------------------------------------
# Workload activity in place of idle activity
# ------------------------------------------------------------------------------

dir=$FAULT_DIR/idle
mkdir -p "$dir"
workload=$(sub "$SIM_WORKLOAD" "$dir")
idle_as_workload=${workload//workload.saif/idle.saif}
[ "$idle_as_workload" != "$workload" ] || { echo "FAIL idle: no activity file in '$workload'"; exit 1; }
expect idle "IDLE POWER FAIL" env POWER_DIR="$dir" NETLIST="$POWER_NETLIST" SPEF="${SPEF:-}" \
    MODEL_LIST="$MODEL_LIST" STA="$STA" TIMEOUT_S=1200 \
    SIMULATE_IDLE="$idle_as_workload" SIMULATE_WORKLOAD="$workload" bash scripts/idle_power.sh

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
