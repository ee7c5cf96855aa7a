#!/usr/bin/env bash
# ==============================================================================
# ci.sh  checks run on every landing
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    mkdir -p build/ci
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# ------------------------------------------------------------------------------
# Model and generated files
# ------------------------------------------------------------------------------

step model_self_test   python3 model/acq_model.py --self-test
step model_tables      python3 model/gen_tables.py --check
step model_cases       python3 model/gen_cases.py --check

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

step unit              make unit
step unit_faults       bash tests/unit_faults.sh
step formal            make formal
step formal_faults     make formal-faults
step fault_inputs      bash tests/fault_needs_cases.sh
step fault_patches     python3 scripts/fault_needs.py --patches signoff/sorsogon_acq.toml signoff/sorsogon_acq_eco.toml signoff/sorsogon_acq_dual.toml signoff/sorsogon_acq_dual_eco.toml signoff/sorsogon_acq_metal.toml signoff/sorsogon_acq_port_reset.toml signoff/sorsogon_acq_eco_port_reset.toml signoff/sorsogon_acq_dual_port_reset.toml signoff/sorsogon_acq_dual_eco_port_reset.toml
step signoff_function  signoff run signoff/sorsogon_acq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step signoff_function_dual  signoff run signoff/sorsogon_acq_dual.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_dual

# Changes in metal, on the patched copies of the RTL and benches: the
# register port change, and the release 1.4 change made after it
step change_sources         make change-sources
step signoff_function_port_reset  signoff run signoff/sorsogon_acq_port_reset.toml --only lock,design,bench --out build/signoff/ci_function_port_reset
step signoff_function_dual_port_reset  signoff run signoff/sorsogon_acq_dual_port_reset.toml --only lock,design,bench --out build/signoff/ci_function_dual_port_reset
step flag_unit              make change-unit CHANGE=flag
step signoff_function_flag  signoff run signoff/sorsogon_acq_flag.toml --only lock,design,bench --out build/signoff/ci_function_flag
step signoff_function_dual_flag  signoff run signoff/sorsogon_acq_dual_flag.toml --only lock,design,bench --out build/signoff/ci_function_dual_flag

# ------------------------------------------------------------------------------
# Flow through global placement
# ------------------------------------------------------------------------------

step flow              make ci-flow
step equivalence       make equivalence
step signoff_early     signoff run signoff/sorsogon_acq.toml --early build/flow/placed.def --out build/signoff/ci_early

# Two-lane derivative
step flow_dual         make ci-flow DESIGN=sorsogon_acq_dual
step equivalence_dual  make equivalence DESIGN=sorsogon_acq_dual
step signoff_early_dual  signoff run signoff/sorsogon_acq_dual.toml --early build/dual/flow/placed.def --out build/signoff/ci_early_dual

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
