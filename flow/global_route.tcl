# ==============================================================================
# global_route.tcl  global routing, repair and antenna diodes
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/congestion.tcl

load_stage shift_hold $timing_corners
set_wire_values
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock met3-met4
pad_npc_cells

set dir [stage_dir global_route]

set hold_margin  0.150
set antenna_cell sky130_fd_sc_hd__diode_2

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The router writes a congestion report only where gcells overflow, so a
# report with any entry fails the stage (flow/congestion.tcl).
proc check_overflow {report} {
    if {![grt::have_routes]} { error "global routing left no routes" }
    check_no_congestion $report
}

# Adjustments are set here and not before placement, because the placer reads
# them too. Cuts of 0.45, 0.35, 0.1 and 0.1 on met1 to met4, a flat 0.2, and
# 0.1 on met1 alone all left overflow in the read hub, the mouth of the
# channel between rows 1 and 2 and the west strip beside bank 2, so no
# capacity is held back.
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}

file delete $dir/congestion.rpt
global_route -congestion_report_file $dir/congestion.rpt -verbose
check_overflow $dir/congestion.rpt

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

# Design rules are repaired with 10% of margin, because slews on extracted
# wires read above the routed estimates (run r25: three pins at 1.54 ns in
# the flow's final report and 1.62 ns at sign-off, against 1.5 ns).
proc repair_on_routes {report} {
    global hold_margin
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    # Setup repair can leave a new buffer on a long net over its slew limit,
    # so the design rules are repaired once more.
    repair_design -slew_margin 10 -cap_margin 10
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
}

proc routed_misses {} {
    estimate_parasitics -global_routing
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set slews [sta::max_slew_violation_count]
    puts [format "global_route: worst setup slack %.3f ns, %d slew violations" $wns $slews]
    expr {$wns < 0.0 || $slews > 0}
}

file delete {*}[glob -nocomplain $dir/congestion_*.rpt]
repair_on_routes $dir/congestion_repair_0.rpt
check_overflow $dir/congestion_repair_0.rpt

# When repair leaves gcells over, the incremental route spreads the wires
# again around them. Its detours lengthen other nets (run r22: slews of
# 3.7 ns and a setup miss of 1.25 ns after a repair that had met timing), so
# repair runs again on the new routes, up to three rounds in all.
set round 0
while {[routed_misses] && $round < 2} {
    incr round
    repair_on_routes $dir/congestion_repair_$round.rpt
    check_overflow $dir/congestion_repair_$round.rpt
}
puts "global_route: [expr {$round + 1}] rounds of repair"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Antennas are repaired with diodes alone here. Repeaters and load gates,
# which the repair also uses by default, rerouted a 50 um net in the
# transform band to 0.34 pF and cost 2.9 ns of setup (run r58). Misses that
# diodes leave are repaired on the detailed routes.
repair_antennas $antenna_cell -diode_only -ratio_margin 30
if {[routed_misses]} {
    repair_on_routes $dir/congestion_antenna.rpt
    check_overflow $dir/congestion_antenna.rpt
}
check_placement -verbose
global_connect
check_supply_pins

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3                                 > $dir/worst_slack.txt
report_worst_slack -min -digits 3                                >> $dir/worst_slack.txt
report_tns -digits 3                                             >> $dir/worst_slack.txt
foreach corner [dict keys $timing_corners] {
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3 >> $dir/worst_slack.txt
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $dir/paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
lassign [utilization] used cells free
set out [open $dir/utilization.txt w]
puts $out [format "utilization %.2f%% (cells and taps %.0f um2, free core %.0f um2)" $used $cells $free]
close $out

save_stage global_route
