#!/usr/bin/env bash
# ==============================================================================
# scan_sim.sh  shift simulation through every scan chain
# ==============================================================================

set -u -o pipefail

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

for name in SCAN_DIR NETLIST CHAINS MODEL_LIST SIMULATE TIMEOUT_S; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
for file in "$NETLIST" "$CHAINS" "$MODEL_LIST" tests/gate/scan_shift_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$SCAN_DIR"

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

# Every line of the chains report must read "chain K N registers ...", and
# chains 0 to 7 must each appear once.
lengths=()
while read -r line; do
    [ -n "$line" ] || continue
    [[ $line =~ ^chain\ +([0-9]+)\ +([0-9]+)\ +registers ]] || fail "cannot read '$line' in $CHAINS"
    chain=${BASH_REMATCH[1]}
    [ -z "${lengths[$chain]:-}" ] || fail "chain $chain appears twice in $CHAINS"
    lengths[$chain]=${BASH_REMATCH[2]}
done < "$CHAINS"
[ ${#lengths[@]} -eq 8 ] || fail "$CHAINS lists ${#lengths[@]} chains, not 8"

files=$SCAN_DIR/files.f
cat "$MODEL_LIST" > "$files"
echo "$NETLIST" >> "$files"
echo tests/gate/scan_shift_tb.sv >> "$files"
for chain in 0 1 2 3 4 5 6 7; do
    [ -n "${lengths[$chain]:-}" ] || fail "no chain $chain in $CHAINS"
    echo "+length$chain=${lengths[$chain]}" >> "$files"
done

# ------------------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------------------

log=$SCAN_DIR/shift.log
timeout "$TIMEOUT_S" bash -c "$SIMULATE" > "$log" 2>&1
status=$?
grep -E '^(chain |SCAN )' "$log"
[ $status -ne 124 ] || fail "timed out after $TIMEOUT_S s, see $log"
[ $status -eq 0 ] || fail "the simulation ended with exit $status, see $log"
[ "$(grep -c '^chain ' "$log")" -eq 8 ] || fail "not every chain was shifted, see $log"
grep -q '^SCAN PASS$' "$log" || fail "no pass line in $log"
