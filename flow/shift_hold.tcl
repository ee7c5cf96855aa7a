# ==============================================================================
# shift_hold.tcl  hold repair in scan shift against the built tree
# ==============================================================================

source [file dirname [info script]]/setup.tcl

load_stage clock_tree $timing_corners
set_wire_values
set ::clock_tree_built 1
read_constraints $shift_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock met3-met4
pad_npc_cells

set dir [stage_dir shift_hold]

set hold_margin 0.150

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# In shift the reset ports drive the registers directly, and each clock port
# carries a shift clock of its own, so the reset synchronizers and the
# register port meet removal and hold checks that functional mode does not
# have.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -min -digits 3                                 > $dir/worst_slack.txt
report_tns -min -digits 3                                        >> $dir/worst_slack.txt
foreach corner [dict keys $timing_corners] {
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3 >> $dir/worst_slack.txt
}
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $dir/hold_paths.txt

save_stage shift_hold
