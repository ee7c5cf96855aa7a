# ==============================================================================
# detailed_route.tcl  detailed routing on met1 to met4
# ==============================================================================

source [file dirname [info script]]/setup.tcl

load_stage global_route
pad_npc_cells
set_routing_layers -signal $signal_layers -clock met3-met4

set dir [stage_dir detailed_route]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set drc_report $dir/drc.rpt
file delete $drc_report

proc route {report} {
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 \
        -droute_end_iter 64 -verbose 1
}
route $drc_report

# ------------------------------------------------------------------------------
# Antennas on the detailed routes
# ------------------------------------------------------------------------------

# Diodes placed on global routes can leave nets over their ratio on the
# detailed routes (run r25: 8 nets, up to 7% over, long met4 wires of the
# central channel), so the routed nets are checked and repaired, with the
# route taken again, up to three rounds.
set antenna_cell sky130_fd_sc_hd__diode_2
set round 0
while {[set antennas [check_antennas -report_file $dir/antenna_$round.rpt]] && $round < 3} {
    puts "detailed_route: $antennas antenna violations, round $round"
    incr round
    repair_antennas $antenna_cell -ratio_margin 30
    check_placement -verbose
    global_connect
    file delete $drc_report
    route $drc_report
}
set out [open $dir/antennas.txt w]
puts $out "antenna violations $antennas after $round rounds of repair"
close $out
puts "detailed_route: $antennas antenna violations after $round rounds of repair"
if {$antennas} { error "$antennas nets break an antenna rule ($dir/antenna_$round.rpt)" }

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------

# The router writes its report only at the end of a finished route, so a
# missing report counts as a failed route.
if {![file readable $drc_report]} { error "no violation report $drc_report" }
set in [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
set out [open $dir/violations.txt w]
puts $out "router violations $violations"
close $out
puts "detailed_route: $violations violations"

# A route with violations is kept under another name, so that the next stage
# cannot start from it.
if {$violations} {
    write_db $dir/detailed_route_failed.odb
    error "$violations routing violations remain ($drc_report)"
}

save_stage detailed_route
