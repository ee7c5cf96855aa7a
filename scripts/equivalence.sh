#!/usr/bin/env bash
# ==============================================================================
# equivalence.sh  netlist of a layout against the RTL or another
# ==============================================================================

set -u -o pipefail

fail() {
    echo "EQUIVALENCE FAIL $*"
    exit 1
}

# The golden design is the RTL's reference (REFERENCE_CMD, with the synthesis
# stages as hints) or the netlist of another layout (GOLDEN_DEF).
for name in EQUIVALENCE_DIR PLACED_DEF JOB LIBERTY LAYOUT_RUN CHECK_CMD TIMEOUT_S; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
golden_def=${GOLDEN_DEF:-}
if [ -n "$golden_def" ]; then
    [ -f "$golden_def" ] || fail "missing $golden_def"
else
    for name in STAGES REFERENCE_CMD; do
        [ -n "${!name:-}" ] || fail "$name is not set"
    done
    [ -d "$STAGES" ] || fail "missing synthesis stages $STAGES"
fi
for file in "$PLACED_DEF" "$JOB" $LIBERTY; do
    [ -f "$file" ] || fail "missing $file"
done

# The checker takes no path through a symbolic link and no input in its own
# working folder, so it runs in the real folder with its inputs one below.
work=$(readlink -m "$EQUIVALENCE_DIR")
rm -rf "$work"
mkdir -p "$work/in" || fail "cannot make $work/in"
cp $LIBERTY "$work/in/" || fail "cannot copy the Liberty views"
if [ -z "$golden_def" ]; then
    cp -r "$STAGES" "$work/in/stages" || fail "cannot copy the synthesis stages"
fi
cp "$JOB" "$work/job.yaml" || fail "cannot copy the job"

# ------------------------------------------------------------------------------
# Netlist without the scan outputs
# ------------------------------------------------------------------------------

NETLIST_DEF=$PLACED_DEF NETLIST_OUT=$work/in/net.v NETLIST_DROP_PORTS='scan_out*' \
    $LAYOUT_RUN scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
    || fail "netlist not written, see $work/netlist.log"
[ -s "$work/in/net.v" ] || fail "empty netlist $work/in/net.v"

# ------------------------------------------------------------------------------
# Golden design
# ------------------------------------------------------------------------------

if [ -n "$golden_def" ]; then
    NETLIST_DEF=$golden_def NETLIST_OUT=$work/in/golden.v NETLIST_DROP_PORTS='scan_out*' \
        $LAYOUT_RUN scripts/write_netlist.tcl > "$work/golden.log" 2>&1 \
        || fail "golden netlist not written, see $work/golden.log"
    [ -s "$work/in/golden.v" ] || fail "empty netlist $work/in/golden.v"
else
    bash -c "$REFERENCE_CMD" > "$work/reference.log" 2>&1 || fail "no reference, see $work/reference.log"
    for file in ref.v ref.v.boxes; do
        [ -s "$work/in/$file" ] || fail "the reference left no $file, see $work/reference.log"
    done
fi

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

cd "$work"
timeout "$TIMEOUT_S" bash -c "$CHECK_CMD" > check.log 2>&1
status=$?
tail -n 4 check.log

# Only a proof passes. A difference, an undecided point, a refused input and a
# time-out all fail.
[ $status -ne 124 ] || fail "timed out after $TIMEOUT_S s"
[ $status -eq 0 ] || fail "exit $status, see $work/check.log"
echo "EQUIVALENCE PASS, report $work/report.json"
