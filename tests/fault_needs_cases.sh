#!/usr/bin/env bash
# ==============================================================================
# fault_needs_cases.sh  the fault input check on its own cases
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

cases=tests/cases/fault_needs
failed=0

output=$(python3 scripts/fault_needs.py --check $cases/present.toml 2>&1)
status=$?
echo "$output"
if [ $status -ne 0 ] || ! grep -q "^FAULT INPUTS PASS: 2 files" <<< "$output"; then
    echo "FAULT NEEDS CASES FAIL: present.toml did not pass"
    failed=1
fi

output=$(python3 scripts/fault_needs.py --check $cases/missing.toml 2>&1)
status=$?
echo "$output"
if [ $status -eq 0 ] || ! grep -q "^FAULT INPUTS FAIL: missing build/flow/no_such_stage/no_such_file.def" <<< "$output"; then
    echo "FAULT NEEDS CASES FAIL: missing.toml was not caught"
    failed=1
fi

output=$(python3 scripts/fault_needs.py --check $cases/no_such_config.toml 2>&1)
status=$?
echo "$output"
if [ $status -eq 0 ] || ! grep -q "^FAULT INPUTS FAIL: no configuration $cases/no_such_config.toml" <<< "$output"; then
    echo "FAULT NEEDS CASES FAIL: a missing configuration was not caught"
    failed=1
fi

output=$(python3 scripts/fault_needs.py --patches $cases/patch_applies.toml 2>&1)
status=$?
echo "$output"
if [ $status -ne 0 ] || ! grep -q "^FAULT PATCHES PASS: 1 patches" <<< "$output"; then
    echo "FAULT NEEDS CASES FAIL: patch_applies.toml did not pass"
    failed=1
fi

output=$(python3 scripts/fault_needs.py --patches $cases/patch_stale.toml 2>&1)
status=$?
echo "$output"
if [ $status -eq 0 ] || ! grep -q "^FAULT INPUTS FAIL: stale: $cases/stale.patch does not apply" <<< "$output"; then
    echo "FAULT NEEDS CASES FAIL: a stale patch was not caught"
    failed=1
fi

output=$(python3 scripts/fault_needs.py --check $cases/patch_stale.toml 2>&1)
status=$?
echo "$output"
if [ $status -eq 0 ] || ! grep -q "^FAULT INPUTS FAIL: stale: " <<< "$output"; then
    echo "FAULT NEEDS CASES FAIL: --check passed a stale patch"
    failed=1
fi

[ $failed -eq 0 ] && echo "FAULT NEEDS CASES PASS"
exit $failed
