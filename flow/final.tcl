# ==============================================================================
# final.tcl  fill, final database, netlist and routed timing
# ==============================================================================

source [file dirname [info script]]/setup.tcl

load_stage route_repair $timing_corners
set_wire_values
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

set dir [stage_dir final]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill cells only, since decap cells placed after routing can break the
# spacing to wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_supply_pins

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# The DEF is written before extraction, which drops the router's patches.
write_db      $dir/$top.odb
write_def     $dir/$top.def
write_verilog $dir/$top.v

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$top.spef
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $dir/$top.spef
}
report_worst_slack -max -digits 3                                 > $dir/worst_slack.txt
report_worst_slack -min -digits 3                                >> $dir/worst_slack.txt
report_tns -digits 3                                             >> $dir/worst_slack.txt
foreach corner [dict keys $timing_corners] {
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3 >> $dir/worst_slack.txt
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $dir/paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
report_clock_skew                                                 > $dir/skew.txt
lassign [utilization] used cells free
set out [open $dir/utilization.txt w]
puts $out [format "utilization %.2f%% (cells and taps %.0f um2, free core %.0f um2)" $used $cells $free]
close $out
