# ==============================================================================
# flow_faults.tcl  one planted fault against the flow's checks
# ==============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl

set fault $::env(FAULT)
set cases [file dirname [file normalize [info script]]]/cases

load_stage global_place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc move_macro {pattern dx dy} {
    set inst [find_macro $pattern]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------

set sdc $func_sdc
switch $fault {
    clean          { }
    unmatched_sdc  { set sdc $cases/unmatched.sdc }
    unconstrained  { set sdc $cases/unconstrained.sdc }
    macro_off_grid { move_macro *u_bank0* 1 0 }
    macro_overlap  { move_macro *u_bank1* [expr {-400 * $dbu}] 0 }
    macro_outside  {
        # Past the core's east edge by 10 um, whatever the edge strip is.
        set inst [find_macro *u_codespec*]
        lassign [core_box] cx0 cy0 cx1 cy1
        set mx1 [expr {[[$inst getBBox] xMax] / double($dbu)}]
        move_macro *u_codespec* [expr {round(($cx1 - $mx1 + 10.0) * $dbu)}] 0
    }
    supply_pin     { [[find_macro *u_bank2*] findITerm vccd1] disconnect }
    grid_open      {
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1] fault_tap]
        lassign [core_box] x0 y0
        $tap setLocation [expr {round(($x0 + 200.0) * $dbu)}] [expr {round(($y0 + 192.72) * $dbu)}]
        $tap setPlacementStatus FIRM
        global_connect
    }
    default        { error "unknown fault $fault" }
}

# ------------------------------------------------------------------------------
# Checks of the flow through global placement
# ------------------------------------------------------------------------------

read_constraints $sdc
set_wire_values
check_macros
check_supply_pins
check_grid fixed
estimate_parasitics -placement
check_constrained [stage_dir faults]/$fault.check_setup.txt
puts "FLOW CHECKS PASSED"
