#!/usr/bin/env bash
# ==============================================================================
# idle_power.sh  idle standard-cell power against sustained power
# ==============================================================================

set -u -o pipefail

limit_pct=15

# Aims, which the report states and which fail nothing. The first revision
# aims at 11% and no more full-load power than layout r65's. The derivative
# aims at the ratio of its parts table and has no full-load aim.
case "${DESIGN:-sorsogon_acq}" in
    sorsogon_acq)      aim_pct=11;   aim_workload_mw=40.751 ;;
    sorsogon_acq_dual) aim_pct=13.4; aim_workload_mw= ;;
    *) echo "IDLE POWER FAIL no aims for configuration $DESIGN"; exit 1 ;;
esac

fail() {
    echo "IDLE POWER FAIL $*"
    exit 1
}

for name in POWER_DIR NETLIST MODEL_LIST SIMULATE_IDLE SIMULATE_WORKLOAD STA TIMEOUT_S; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
SPEF=${SPEF:-}
SPARE_REPORT=${SPARE_REPORT:-$BUILD_DIR/global_place/spares.txt}
for file in "$NETLIST" "$MODEL_LIST" tb/acq_tb.sv scripts/idle_power.tcl "$SPARE_REPORT" $SPEF; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$POWER_DIR"

if [ -n "$SPEF" ]; then
    basis="netlist $NETLIST with parasitics $SPEF"
else
    basis="netlist $NETLIST without parasitics or clock tree, so the figure is an estimate"
fi

# ------------------------------------------------------------------------------
# Activity of the idle and workload runs
# ------------------------------------------------------------------------------

for run in idle workload; do
    cat "$MODEL_LIST" > "$POWER_DIR/$run.f"
    printf '%s\n' "$NETLIST" tb/acq_tb.sv "+test=$run" >> "$POWER_DIR/$run.f"
done

timeout "$TIMEOUT_S" bash -c "$SIMULATE_IDLE" > "$POWER_DIR/idle.log" 2>&1 &
idle_job=$!
timeout "$TIMEOUT_S" bash -c "$SIMULATE_WORKLOAD" > "$POWER_DIR/workload.log" 2>&1 &
workload_job=$!
wait $idle_job
idle_status=$?
wait $workload_job
workload_status=$?

for run in idle workload; do
    if [ $run = idle ]; then status=$idle_status; else status=$workload_status; fi
    log=$POWER_DIR/$run.log
    [ $status -ne 124 ] || fail "the $run run timed out after $TIMEOUT_S s, see $log"
    [ $status -eq 0 ] || fail "the $run run ended with exit $status, see $log"
    [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS$')" -eq 1 ] || fail "the $run run did not pass, see $log"
    [ -s "$POWER_DIR/$run.saif" ] || fail "the $run run wrote no activity"
    python3 scripts/saif_pins.py "$NETLIST" "$POWER_DIR/$run.saif" acq_tb/dut "$POWER_DIR/$run.pins.saif" \
        || fail "the activity of the $run run could not be mapped to pins"
done

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Standard-cell power is the total less the macro and pad groups.
declare -A cell_mw
for run in idle workload; do
    report=$POWER_DIR/$run.power.txt
    rm -f "$report"
    POWER_NETLIST=$NETLIST POWER_SPEF=$SPEF POWER_SCOPE=acq_tb/dut POWER_ACTIVITY=$POWER_DIR/$run.pins.saif \
        POWER_REPORT=$report SPARE_REPORT=$SPARE_REPORT timeout "$TIMEOUT_S" $STA scripts/idle_power.tcl > "$POWER_DIR/$run.sta.log" 2>&1 \
        || fail "power analysis of the $run run failed, see $POWER_DIR/$run.sta.log"
    total=$(awk '$1 == "Total" && NF == 6 { print $5 }' "$report")
    macro=$(awk '$1 == "Macro" && NF == 6 { print $5 }' "$report")
    pad=$(awk '$1 == "Pad" && NF == 6 { print $5 }' "$report")
    for figure in "$total" "$macro" "$pad"; do
        [[ $figure =~ ^[0-9.]+e[-+][0-9]+$ ]] || fail "cannot read the Total, Macro and Pad rows of $report"
    done
    cell_mw[$run]=$(awk -v t="$total" -v m="$macro" -v p="$pad" 'BEGIN { printf "%.4f", 1000 * (t - m - p) }')
    annotated=$(sed -n 's/^Annotated \([0-9]*\) pin activities.*/\1/p' "$POWER_DIR/$run.sta.log")
    [ -n "$annotated" ] || fail "no annotation count in $POWER_DIR/$run.sta.log"
    echo "$run: $annotated pins annotated, standard cells ${cell_mw[$run]} mW"
done

# ------------------------------------------------------------------------------
# Ratio
# ------------------------------------------------------------------------------

echo "basis: $basis"
ratio=$(awk -v i="${cell_mw[idle]}" -v w="${cell_mw[workload]}" 'BEGIN { if (w <= 0) exit 1; printf "%.2f", 100 * i / w }') \
    || fail "the workload run shows no standard-cell power"
echo "idle standard-cell power ${cell_mw[idle]} mW, workload ${cell_mw[workload]} mW, ratio $ratio% (limit $limit_pct%)"
awk -v r="$ratio" -v l="$limit_pct" 'BEGIN { exit !(r <= l) }' || fail "idle power is $ratio% of full load, above $limit_pct%"
aims="aim: ratio $ratio% against $aim_pct% ($(awk -v r="$ratio" -v a="$aim_pct" 'BEGIN { print (r <= a) ? "met" : "missed" }'))"
if [ -n "$aim_workload_mw" ]; then
    aims="$aims, workload ${cell_mw[workload]} mW against $aim_workload_mw mW ($(awk -v w="${cell_mw[workload]}" -v a="$aim_workload_mw" 'BEGIN { print (w <= a) ? "met" : "missed" }'))"
fi
echo "$aims"
for run in idle workload; do
    grep '^clock part' "$POWER_DIR/$run.power.txt" | sed "s/^/$run: /"
done
echo "IDLE POWER PASS"
