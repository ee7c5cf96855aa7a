#!/usr/bin/env bash
# ==============================================================================
# metal_eco_refusals.sh  the metal-only stage on changes it must refuse
# ==============================================================================

set -u

cases=tests/cases/metal_eco
checks=(
    "clock_net.txt       is a clock net, and the clock tree stays as routed"
    "missing_cell.txt    no cell spare_99_buf, and a metal-only change adds none"
    "spare_in_use.txt    spare_72_buf already drives spare_72_buf_out"
    "not_buffer.txt      spare_72_inv_a is a sky130_fd_sc_hd__inv_2, not a buffer"
    "not_a_load.txt      _047684_/A is not on _001032_"
    "floating_input.txt  input _047686_/B1 is on no net after the change"
    "connect_in_use.txt  _058492_/A1 is on net7421; disconnect it first"
    "net_exists.txt      net net7206 exists already"
    "disconnect_clock.txt  is a clock net, and the clock tree stays as routed"
    "reset_by_connect.txt  spare_51_reg_a/RESET_B is a register's reset pin; move it with reset"
    "reset_not_reset_net.txt  net7206 drives no register's reset pin, so it is not a reset net"
    "reset_not_reset_pin.txt  spare_51_reg_a/D is not the reset pin of a register"
    "reset_in_use.txt    is not on a tie cell, so the register is in use"
)

for variable in METAL_START REFUSAL_DIR LAYOUT_RUN DESIGN_TOP; do
    if [ -z "${!variable:-}" ]; then
        echo "FAIL $variable is not set; run make check-metal-refusals"
        exit 1
    fi
done
if [ ! -f "$METAL_START" ]; then
    echo "FAIL missing $METAL_START, which make final builds"
    exit 1
fi

passed=0
failed=0
for entry in "${checks[@]}"; do
    read -r list words <<< "$entry"
    out=$REFUSAL_DIR/${list%.txt}
    rm -rf "$out"
    mkdir -p "$out"
    METAL_CHANGES=$cases/$list METAL_OUT=$out $LAYOUT_RUN flow/metal_eco.tcl > "$out/metal_eco.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL $list: the stage applied it"
        failed=$((failed + 1))
    elif [ -e "$out/$DESIGN_TOP.def" ] || [ -e "$out/$DESIGN_TOP.odb" ]; then
        echo "FAIL $list: the stage stopped but wrote a layout"
        failed=$((failed + 1))
    elif grep -qF -- "$words" "$out/metal_eco.log"; then
        echo "PASS $list is refused"
        passed=$((passed + 1))
    else
        echo "FAIL $list: stopped without '$words' ($out/metal_eco.log)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
