# ==============================================================================
# clock_tree.tcl  clock tree and timing repair against the built tree
# ==============================================================================

source [file dirname [info script]]/setup.tcl

load_stage place
read_constraints $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set dir [stage_dir clock_tree]

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
detailed_placement

# The port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again against the built tree.
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew                                                 > $dir/skew.txt
report_clock_latency -include_internal_latency                   >> $dir/skew.txt
report_worst_slack -max -digits 3                                 > $dir/worst_slack.txt
report_worst_slack -min -digits 3                                >> $dir/worst_slack.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $dir/paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $dir/hold_paths.txt

save_stage clock_tree
