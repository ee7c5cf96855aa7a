# ==============================================================================
# eco.tcl  result bus moved to the north edge
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/congestion.tcl

set start_odb $::env(ECO_START)
set dir       $::env(ECO_OUT)
file mkdir $dir

read_views $timing_corners
read_db $start_odb
set_wire_values
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

pad_npc_cells
set_routing_layers -signal $signal_layers -clock met3-met4
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set result_pattern res_*

# ------------------------------------------------------------------------------
# Result ports and their buffers
# ------------------------------------------------------------------------------

set result_bterms {}
foreach bterm [$block getBTerms] {
    if {[string match $result_pattern [$bterm getName]]} { lappend result_bterms $bterm }
}
if {![llength $result_bterms]} { error "eco: no port matches $result_pattern" }

# The flow buffers every port, so each result net holds the port and one
# buffer. A net without one stops the ECO, because a register would then
# drive the new pin across the corner.
proc port_buffer {bterm} {
    set cells {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend cells $inst
    }
    if {[llength $cells] != 1 || ![[[lindex $cells 0] getMaster] isCore]} {
        error "eco: port [$bterm getName] has no single port buffer"
    }
    set inst [lindex $cells 0]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} {
        error "eco: port [$bterm getName] is driven or loaded by [$inst getName], not by a buffer"
    }
    return $inst
}

set buffers {}
foreach bterm $result_bterms {
    dict set buffers [$bterm getName] [port_buffer $bterm]
}

remove_fillers
global_route -start_incremental

# Every signal net of a moved port or buffer loses its routes.
set touched_nets {}
foreach bterm $result_bterms {
    set inst [dict get $buffers [$bterm getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$net ni $touched_nets} { lappend touched_nets $net }
    }
}
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ------------------------------------------------------------------------------
# Pins on the north edge
# ------------------------------------------------------------------------------

# The north edge takes the same layer and shape as the south edge pins.
set template {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin]} {
                set template [list [[$box getTechLayer] getName] [$box getDX] [$box getDY]]
                break
            }
        }
        if {[llength $template]} break
    }
    if {[llength $template]} break
}
if {![llength $template]} { error "eco: no pin on the south edge to take the pin shape from" }
lassign $template pin_layer pin_width pin_height
set tracks [lsort -integer -decreasing [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridX]]
set pitch  [expr {abs([lindex $tracks 0] - [lindex $tracks 1])}]

# Each pin keeps its distance from the north-east corner, measured along the
# die edge, so the bus turns the corner in its own order and no wire crosses
# another. Pins stay over the core and two tracks apart.
set corner_x [$die xMax]
set corner_y [$die yMax]
set placed {}
foreach bterm $result_bterms {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set distance [expr {($corner_x - ([$box xMin] + [$box xMax]) / 2) + ($corner_y - ([$box yMin] + [$box yMax]) / 2)}]
    lappend placed [list $distance [$bterm getName]]
}
set limit [expr {[$core xMax] - $pin_width}]
set pin_x {}
foreach entry [lsort -real -index 0 $placed] {
    lassign $entry distance name
    set aim [expr {min($corner_x - $distance, $limit)}]
    foreach track $tracks {
        if {$track <= $aim} break
    }
    set x $track
    set limit [expr {$x - 2 * $pitch}]
    dict set pin_x $name $x
    place_pin -pin_name $name -layer $pin_layer \
        -location [list [expr {double($x) / $dbu}] [expr {($corner_y - $pin_height / 2.0) / $dbu}]] \
        -pin_size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_height) / $dbu}]] \
        -force_to_die_boundary
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    if {[$box yMax] != $corner_y || [$box xMin] + [$box xMax] != 2 * $x} {
        error "eco: pin $name placed at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not on track $x at the north edge"
    }
}

# ------------------------------------------------------------------------------
# Port buffers beside their pins
# ------------------------------------------------------------------------------

set top_row_y [$core yMin]
foreach row [$block getRows] {
    set top_row_y [expr {max($top_row_y, [lindex [$row getOrigin] 1])}]
}

set moved {}
dict for {name inst} $buffers {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {[dict get $pin_x $name] - $width / 2}] $top_row_y
    $inst setPlacementStatus PLACED
    lappend moved $inst
}

# Only the moved buffers may be legalized; every other cell is locked and
# set back afterwards.
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Buffer sizes
# ------------------------------------------------------------------------------

# A moved buffer is sized up, one step at a time, while the path through it
# has less than the margin of setup slack at the slow corner or its output
# breaks the design transition limit.
set sizes       {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8}
set size_margin 0.2
set max_slew    1.5
set resized {}
estimate_parasitics -placement
foreach inst $moved {
    while 1 {
        set pin [get_pins [$inst getName]/X]
        set slack [get_property $pin slack_max]
        set slew  [get_property $pin slew_max]
        if {$slack >= $size_margin && $slew <= $max_slew} break
        set step [lsearch $sizes [[$inst getMaster] getName]]
        if {$step < 0 || $step == [llength $sizes] - 1} break
        replace_cell [$inst getName] [lindex $sizes [expr {$step + 1}]]
        if {$inst ni $resized} { lappend resized $inst }
        estimate_parasitics -placement
    }
}
if {[llength $resized]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
puts "eco: [llength $result_bterms] pins and [llength $moved] buffers moved, [llength $resized] buffers resized, [llength $touched_nets] nets to route again"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_connect
file delete $dir/congestion.rpt
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
check_no_congestion $dir/congestion.rpt

set drc_report $dir/drc.rpt
proc route {report} {
    file delete $report
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 \
        -droute_end_iter 64 -verbose 1
}
route $drc_report

# Rerouted nets can break the antenna rule again, so the check and repair of
# the detailed routing stage run here too, up to three rounds.
set antenna_cell sky130_fd_sc_hd__diode_2
set round 0
while {[set antennas [check_antennas -report_file $dir/antenna_$round.rpt]] && $round < 3} {
    puts "eco: $antennas antenna violations, round $round"
    incr round
    repair_antennas $antenna_cell -ratio_margin 30
    check_placement -verbose
    global_connect
    route $drc_report
}
if {$antennas} { error "eco: $antennas nets break an antenna rule ($dir/antenna_$round.rpt)" }

if {![file readable $drc_report]} { error "eco: no violation report $drc_report" }
set in [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
if {$violations} {
    write_db $dir/eco_failed.odb
    error "eco: $violations routing violations remain ($drc_report)"
}

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_supply_pins

set out [open $dir/eco.txt w]
puts $out "pins moved        [llength $result_bterms]"
puts $out "buffers moved     [llength $moved]"
puts $out "buffers resized   [llength $resized]"
puts $out "nets rerouted     [llength $touched_nets]"
puts $out "antenna rounds    $round"
puts $out "router violations $violations"
close $out

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

write_db      $dir/$top.odb
write_def     $dir/$top.def
write_verilog $dir/$top.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$top.spef
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $dir/$top.spef
}
report_worst_slack -max -digits 3                                 > $dir/worst_slack.txt
report_worst_slack -min -digits 3                                >> $dir/worst_slack.txt
report_tns -digits 3                                             >> $dir/worst_slack.txt
report_checks -path_delay max -to [get_ports {res_valid res_data[*]}] -digits 3 > $dir/result_paths.txt
report_checks -path_delay max -from [get_ports {smp_* rep_* res_ready}] -digits 3 >> $dir/result_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
