#!/usr/bin/env bash
# ==============================================================================
# eco_faults.sh  the ECO checks fail on planted faults
# ==============================================================================

set -u -o pipefail

for name in FAULT_DIR ECO_DEF ECO_START_DEF NETLIST CELL_LEF CHAINS; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL $name is not set"
        exit 1
    fi
done
for file in "$ECO_DEF" "$ECO_START_DEF" "$NETLIST" "$CELL_LEF" "$CHAINS"; do
    if [ ! -f "$file" ]; then
        echo "FAIL missing $file"
        exit 1
    fi
done
mkdir -p "$FAULT_DIR"

passed=0
failed=0

# expect NAME WORDS COMMAND...: the command must fail and print WORDS.
expect() {
    local name=$1 words=$2
    shift 2
    if "$@" > "$FAULT_DIR/$name.log" 2>&1; then
        echo "FAIL $name: the check passed"
        failed=$((failed + 1))
    elif grep -q -- "$words" "$FAULT_DIR/$name.log"; then
        echo "PASS $name is caught"
        passed=$((passed + 1))
    else
        echo "FAIL $name: the check failed without '$words', see $FAULT_DIR/$name.log"
        failed=$((failed + 1))
    fi
}

check_cells() {
    python3 scripts/check_eco_cells.py --base "$ECO_START_DEF" --eco "$1" --synth "$NETLIST" \
        --lef "$CELL_LEF" --chains "$CHAINS"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

expect result_budget_45 "output delay 5.498 ns is 45.0% of clk, under 55%" \
    tclsh scripts/check_eco_constraints.tcl tests/cases/eco_func_45.sdc "$ECO_DEF"

# ------------------------------------------------------------------------------
# Cells, clocks and chains
# ------------------------------------------------------------------------------

for entry in "over_limit cells touched, over" "register_clock clock net" "register_chain scan position"; do
    read -r case words <<< "$entry"
    planted=$FAULT_DIR/$case.def
    # A case sized for one configuration's limit has its own file: the
    # one-lane over_limit case moves 1,600 cells, under the derivative's
    # limit of 1,911.
    case_file=tests/cases/eco_cells/${case}_${DESIGN:-sorsogon_acq}.txt
    [ -f "$case_file" ] || case_file=tests/cases/eco_cells/$case.txt
    if ! python3 tests/eco_plant.py "$case_file" "$ECO_DEF" "$planted" > "$FAULT_DIR/$case.plant.log" 2>&1; then
        echo "FAIL $case: not planted, see $FAULT_DIR/$case.plant.log"
        failed=$((failed + 1))
        continue
    fi
    expect "$case" "$words" check_cells "$planted"
    rm -f "$planted"
done

echo "$passed caught, $failed missed"
[ $failed -eq 0 ]
