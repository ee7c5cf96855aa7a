#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh  no unknown output after reset, on RTL and netlist
# ==============================================================================

set -u -o pipefail

for name in XCHECK_DIR NETLIST MODEL_LIST RTL_FILES SIMULATE_RTL SIMULATE_NETLIST TIMEOUT_S; do
    if [ -z "${!name:-}" ]; then
        echo "XCHECK FAIL $name is not set"
        exit 1
    fi
done
for file in "$NETLIST" "$MODEL_LIST" $RTL_FILES tests/gate/xcheck_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "XCHECK FAIL missing $file"
        exit 1
    fi
done
mkdir -p "$XCHECK_DIR"

# The RTL instantiates kit cells and macros, so both runs read their models.
cat "$MODEL_LIST" > "$XCHECK_DIR/rtl.f"
printf '%s\n' $RTL_FILES tests/gate/xcheck_tb.sv >> "$XCHECK_DIR/rtl.f"
cat "$MODEL_LIST" > "$XCHECK_DIR/netlist.f"
printf '%s\n' "$NETLIST" tests/gate/xcheck_tb.sv >> "$XCHECK_DIR/netlist.f"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

failed=0
for run in rtl netlist; do
    if [ $run = rtl ]; then command=$SIMULATE_RTL; else command=$SIMULATE_NETLIST; fi
    log=$XCHECK_DIR/$run.log
    timeout "$TIMEOUT_S" bash -c "$command" > "$log" 2>&1
    status=$?
    echo "$run:"
    grep -E '^(outputs sampled|[a-z_]+ unknown in)' "$log" | sed 's/^/    /'
    if [ $status -eq 124 ]; then
        echo "XCHECK FAIL $run timed out after $TIMEOUT_S s, see $log"
        failed=1
    elif [ $status -ne 0 ]; then
        echo "XCHECK FAIL $run ended with exit $status, see $log"
        failed=1
    elif ! grep -q '^XCHECK PASS$' "$log"; then
        echo "XCHECK FAIL $run has no pass line, see $log"
        failed=1
    else
        echo "XCHECK PASS $run"
    fi
done
exit $failed
