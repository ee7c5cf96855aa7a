# ==============================================================================
# route_repair.tcl  timing and slew repair on the routed layout
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/congestion.tcl

load_stage npc $timing_corners
set_wire_values
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock met3-met4
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}
pad_npc_cells

set dir   [stage_dir route_repair]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

proc read_extraction {file} {
    global platform_dir timing_corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $file
    foreach corner [dict keys $timing_corners] {
        read_spef -corner $corner $file
    }
}

read_extraction $dir/before.spef
report_worst_slack -max -digits 3  > $dir/before.txt
report_worst_slack -min -digits 3 >> $dir/before.txt

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

# Every cell's master and place, and every net's pins, so that the nets that
# repair touches lose their wires and are routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lsort $pins
}

# The router writes its report only at the end of a finished route, so a
# missing report counts as a failed route.
proc route_and_read {report} {
    file delete $report
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 \
        -droute_end_iter 64 -verbose 1
    if {![file readable $report]} { error "route_repair: no violation report $report" }
    set in [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    if {$violations} { error "route_repair: $violations routing violations remain ($report)" }
    puts "route_repair: 0 routing violations read from $report"
    return $violations
}

# Rerouting the touched nets can detour one through a crowded channel past
# its slew limit (run r79: 0.47 pF on a 300 um net beside the read hub), so
# the round is repeated on the new extraction while design rules fail, three
# times at most.
set pass 0
while 1 {
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins_before [$net getName] [net_pins $net]
    }

    # Repair

    # The sign-off extraction of layout r63 read 0.29 ns less setup slack than
    # the flow's own on the keystone interpolator (run r64), so setup is repaired
    # to a margin of 0.4 ns. The scan enable nets are held constant in func, so
    # the timer skips their slews; sign-off found one of them at 3.72 ns, routed
    # round the crowded central channel (run r64). Design rules are therefore
    # repaired once more with scan_en free.
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0.400
    repair_timing -hold -hold_margin 0.100
    detailed_placement
    check_placement -verbose

    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
                if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} {
                    set changed 1
                    break
                }
            }
        }
        if {!$changed} continue
        lappend touched $name
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "route_repair: [llength $touched] nets to route again"

    global_connect
    file delete $dir/congestion.rpt
    global_route -end_incremental -congestion_report_file $dir/congestion.rpt
    # The incremental route of the touched nets also reports gcell edges whose
    # wires reach the adjusted capacity but not the tracks (run r75: three edges
    # at 2 of 2 and 3 of 3, with free tracks). Those are left to the detailed
    # router, whose result must be clean below; an edge with more wires than its
    # capacity stops the stage (flow/congestion.tcl).
    set entries [check_congestion_over_capacity $dir/congestion.rpt]
    puts "route_repair: $entries gcell edges at their adjusted capacity, none over"
    if {$entries} {
        # Their markers would stay in the database, and the ECO's route would
        # report them as its own.
        set markers [[ord::get_db_block] findMarkerCategory "Global route"]
        if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
    }

    # Routing

    # Every route of the pass, the antenna rounds' too, writes the report
    # afresh, and the report of the last route is read.
    set drc_report $dir/drc.rpt
    set violations [route_and_read $drc_report]
    set antenna_cell sky130_fd_sc_hd__diode_2
    set round 0
    while {[set antennas [check_antennas -report_file $dir/antenna_$round.rpt]] && $round < 3} {
        incr round
        repair_antennas $antenna_cell -ratio_margin 30
        set violations [route_and_read $drc_report]
    }
    if {$antennas} { error "route_repair: $antennas nets break an antenna rule ($dir/antenna_$round.rpt)" }

    read_extraction $dir/after.spef
    set text ""
    sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set failing [regexp -all {\(VIOLATED\)} $text]
    incr pass
    puts "route_repair: round $pass leaves $failing slew and capacitance violations"
    if {!$failing || $pass == 3} break
}
if {$failing} { error "route_repair: $failing slew and capacitance violations remain after $pass rounds" }

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 3  > $dir/after.txt
report_worst_slack -min -digits 3 >> $dir/after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
set out [open $dir/route_repair.txt w]
puts $out "route_repair: $pass rounds, [llength $touched] nets routed again in the last, $violations routing violations and $antennas antenna violations after $round rounds of antenna repair, $failing slew and capacitance violations"
close $out
file delete $dir/before.spef $dir/after.spef

check_supply_pins
save_stage route_repair
