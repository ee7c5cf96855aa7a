#!/usr/bin/env bash
# ==============================================================================
# metal_eco_faults.sh  the change list reader on good and refused lists
# ==============================================================================

set -u

cases=tests/cases/metal_eco
checks=(
    "repeater.txt              PASS"
    "rewire.txt                PASS"
    "refused_resize.txt        'resize' resizes a cell"
    "refused_move.txt          'move' moves a cell"
    "refused_add.txt           'add' adds a cell"
    "refused_remove.txt        'remove' removes a cell"
    "unknown_word.txt          'reroute' is not a change"
    "repeater_no_load.txt      needs a spare, a net and at least one load pin"
    "pin_without_instance.txt  'spare_07_inv_a' is not INSTANCE/PIN"
    "empty.txt                 holds no change"
    "missing.txt               cannot be read"
    "reset_arguments.txt       reset takes a register's reset pin and a reset net"
)

if ! command -v tclsh > /dev/null; then
    echo "FAIL tclsh is not installed"
    exit 1
fi

passed=0
failed=0
for entry in "${checks[@]}"; do
    read -r list words <<< "$entry"
    output=$(tclsh <<TCL 2>&1
source flow/change_list.tcl
if {[catch {read_change_list $cases/$list} message]} {
    puts "ERROR \$message"
    exit 1
}
puts "PASS"
TCL
    )
    status=$?
    if [ "$words" = PASS ]; then
        if [ $status -eq 0 ] && [ "$output" = PASS ]; then
            echo "PASS $list is read"
            passed=$((passed + 1))
        else
            echo "FAIL $list: $output"
            failed=$((failed + 1))
        fi
    elif [ $status -eq 0 ]; then
        echo "FAIL $list: the list was read"
        failed=$((failed + 1))
    elif grep -qF -- "$words" <<< "$output"; then
        echo "PASS $list is refused"
        passed=$((passed + 1))
    else
        echo "FAIL $list: stopped without '$words': $output"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
