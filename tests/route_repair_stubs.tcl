# ==============================================================================
# route_repair_stubs.tcl  route repair stage on stand-in layout commands
# ==============================================================================

# The stage script runs as it stands, with every layout command replaced by
# a stand-in that follows the plan of the fault in FAULT: what each route
# writes to its violation report, what each antenna check finds, and what
# the slew and capacitance report holds.
set fault $::env(FAULT)
set work  $::env(WORK_DIR)
set route_calls    0
set antenna_calls  0

# Fault            route with a short  route without report  antenna round  slew left
set plans {
    clean            0                   0                     1              0
    antenna_short    2                   0                     1              0
    antenna_silent   0                   2                     1              0
    first_short      1                   0                     0              0
    electrical_left  0                   0                     0              1
}
foreach {name short unreported antenna slew} [string trim $plans] {
    if {$name ne $fault} continue
    set short_route      $short
    set unreported_route $unreported
    set antenna_round    $antenna
    set electrical       $slew
}
if {![info exists electrical]} { error "unknown fault $fault" }

# Setup
rename source real_source
proc source {file} {
    if {[file tail $file] in {setup.tcl congestion.tcl}} return
    uplevel 1 [list real_source $file]
}
set timing_corners {slow {} fast {}}
set func_sdc       func.sdc
set signal_layers  met1-met4
set platform_dir   platform

proc stage_dir {name} {
    global work
    file mkdir $work/$name
    return $work/$name
}
proc fake_block {method args} { return {} }
namespace eval ord  { proc get_db_block {} { return fake_block } }
namespace eval odb  { proc dbWire_destroy {wire} {}; proc dbMarkerCategory_destroy {category} {} }
namespace eval sta  {
    proc with_output_to_variable {name body} {
        global electrical
        upvar 1 $name text
        set text [expr {$electrical ? "net_1  0.90  1.50  -0.60 (VIOLATED)" : ""}]
    }
}

foreach command {
    load_stage set_wire_values read_constraints set_propagated_clock all_clocks set_routing_layers
    set_global_routing_layer_adjustment pad_npc_cells extract_parasitics write_spef read_spef
    report_worst_slack global_route repair_design unset_case_analysis get_ports set_case_analysis
    repair_timing detailed_placement check_placement global_connect repair_antennas report_check_types
    check_supply_pins
} {
    proc $command {args} {}
}
proc check_congestion_over_capacity {file} { return 0 }
proc save_stage {name} {
    global work
    close [open $work/$name.saved w]
}

# Routes and antenna checks
proc detailed_route {args} {
    global route_calls short_route unreported_route
    incr route_calls
    set report [dict get [lrange $args 0 1] -output_drc]
    if {$route_calls == $unreported_route} return
    set out [open $report w]
    if {$route_calls == $short_route} {
        puts $out "violation type: Short"
        puts $out "    srcs: net_1 net_2"
    }
    close $out
}

# Where the plan has an antenna round, the first check of each pass finds
# one net, so that the round routes again.
proc check_antennas {args} {
    global antenna_calls antenna_round
    incr antenna_calls
    return [expr {$antenna_round && $antenna_calls % 2}]
}

real_source $::env(STAGE_SCRIPT)
puts "STAGE COMPLETED"
