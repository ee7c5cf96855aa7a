# ==============================================================================
# metal_eco.tcl  change list made in metal on spare cells
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/congestion.tcl
source [file dirname [info script]]/change_list.tcl

set start_odb   $::env(METAL_START)
set change_file $::env(METAL_CHANGES)
set dir         $::env(METAL_OUT)
file mkdir $dir

# The list is read before the layout, so that a refused line stops the
# stage before anything is loaded.
set changes [read_change_list $change_file]

read_views $timing_corners
read_db $start_odb
set_wire_values
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock met3-met4
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}

set block      [ord::get_db_block]
set cell_count [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Pins and nets
# ------------------------------------------------------------------------------

proc change_error {number message} {
    error "metal_eco: change list line $number: $message"
}

proc find_iterm {number word} {
    global block change_file
    lassign [change_pin $change_file $number $word] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { change_error $number "no cell $name, and a metal-only change adds none" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        change_error $number "$name has no signal pin $pin"
    }
    return $iterm
}

# A net of the clock tree, or one that reaches a clock pin, is refused,
# because the tree stays as built and routed.
proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc check_net {number net} {
    if {[$net getSigType] in {POWER GROUND}} { change_error $number "[$net getName] is a supply net" }
    if {[is_clock_net $net]} { change_error $number "[$net getName] is a clock net, and the clock tree stays as routed" }
}

proc find_net {number name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { change_error $number "no net $name" }
    check_net $number $net
    return $net
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend found $iterm }
    }
    return $found
}

# A tie cell drives a constant and has no signal input.
proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        if {![llength [signal_iterms [$iterm getInst] INPUT]]} { return 1 }
    }
    return 0
}

# The asynchronous reset or set pin of a register, and a net that already
# reaches such pins, which a taken spare register is moved onto
proc is_reset_pin {iterm} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} { return 0 }
    expr {[[$iterm getMTerm] getName] in {RESET_B SET_B}}
}

proc is_reset_net {net} {
    if {[is_tie_net $net]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[is_reset_pin $iterm]} { return 1 }
    }
    return 0
}

# Spare gates and their tie nets are dont_touch, which the database holds
# against any new connection. The mark is lifted for the edit and set
# again afterwards.
set released {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
}

set touched {}
set moved_iterms {}
proc touch {net} {
    if {$net ne "NULL" && $net ni $::touched} { lappend ::touched $net }
}

proc move_iterm {iterm net} {
    if {$iterm ni $::moved_iterms} { lappend ::moved_iterms $iterm }
    release [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        release $old
        touch $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        release $net
        touch $net
        $iterm connect $net
    }
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

global_route -start_incremental

set applied {}
foreach change $changes {
    set number    [lindex $change 0]
    set verb      [lindex $change 1]
    set arguments [lrange $change 2 end]

    switch -- $verb {
        repeater {
            set loads [lassign $arguments spare_name net_name]
            set spare [$block findInst $spare_name]
            if {$spare eq "NULL"} { change_error $number "no cell $spare_name, and a metal-only change adds none" }
            set master [[$spare getMaster] getName]
            set lib_cell [get_lib_cells -quiet */$master]
            if {![llength $lib_cell] || ![get_property [lindex $lib_cell 0] is_buffer]} {
                change_error $number "$spare_name is a $master, not a buffer"
            }
            set inputs  [signal_iterms $spare INPUT]
            set outputs [signal_iterms $spare OUTPUT]
            if {[llength $inputs] != 1 || [llength $outputs] != 1} {
                change_error $number "$spare_name has [llength $inputs] inputs and [llength $outputs] outputs"
            }
            set input  [lindex $inputs 0]
            set output [lindex $outputs 0]
            if {[$output getNet] ne "NULL"} { change_error $number "$spare_name already drives [[$output getNet] getName]" }
            if {[$input getNet] ne "NULL" && ![is_tie_net [$input getNet]]} {
                change_error $number "$spare_name is already in use on [[$input getNet] getName]"
            }
            set net [find_net $number $net_name]
            set load_iterms {}
            foreach load $loads {
                set iterm [find_iterm $number $load]
                if {[$iterm getNet] ne $net} { change_error $number "$load is not on $net_name" }
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} { change_error $number "$load is not an input" }
                if {[$iterm getInst] eq $spare} { change_error $number "$load is a pin of the repeater" }
                lappend load_iterms $iterm
            }
            set out_name ${spare_name}_out
            if {[$block findNet $out_name] ne "NULL"} { change_error $number "net $out_name exists already" }

            move_iterm $input $net
            set out_net [odb::dbNet_create $block $out_name]
            move_iterm $output $out_net
            foreach iterm $load_iterms {
                move_iterm $iterm $out_net
            }
        }
        net {
            set name [lindex $arguments 0]
            if {[$block findNet $name] ne "NULL"} { change_error $number "net $name exists already" }
            odb::dbNet_create $block $name
        }
        connect {
            lassign $arguments word net_name
            set iterm [find_iterm $number $word]
            if {[is_reset_pin $iterm]} {
                change_error $number "$word is a register's reset pin; move it with reset"
            }
            set old [$iterm getNet]
            if {$old ne "NULL" && ![is_tie_net $old]} {
                change_error $number "$word is on [$old getName]; disconnect it first"
            }
            move_iterm $iterm [find_net $number $net_name]
        }
        reset {
            lassign $arguments word net_name
            set iterm [find_iterm $number $word]
            if {![is_reset_pin $iterm]} {
                change_error $number "$word is not the reset pin of a register"
            }
            set old [$iterm getNet]
            if {$old eq "NULL" || ![is_tie_net $old]} {
                change_error $number "$word is not on a tie cell, so the register is in use"
            }
            set net [find_net $number $net_name]
            if {![is_reset_net $net]} {
                change_error $number "$net_name drives no register's reset pin, so it is not a reset net"
            }
            move_iterm $iterm $net
        }
        disconnect {
            set word [lindex $arguments 0]
            set iterm [find_iterm $number $word]
            if {[$iterm getNet] eq "NULL"} { change_error $number "$word is on no net" }
            check_net $number [$iterm getNet]
            move_iterm $iterm NULL
        }
    }
    lappend applied "line $number: $verb [join $arguments]"
    puts "metal_eco: line $number: $verb [join $arguments]"
}

foreach object $released {
    $object setDoNotTouch 1
}

# No input is left without a net, and every touched net that still has
# loads has exactly one driver.
foreach iterm $moved_iterms {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        error "metal_eco: input [pin_name $iterm] is on no net after the change"
    }
}
foreach net $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        switch -- [[$iterm getMTerm] getIoType] {
            OUTPUT  { incr drivers }
            INPUT   { incr loads }
            default { incr drivers; incr loads }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers > 1 || ($loads && !$drivers)} {
        error "metal_eco: net [$net getName] has $drivers drivers and $loads loads after the change"
    }
}

foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal_eco: [llength $applied] changes, [llength $touched] nets to route again"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

file delete $dir/congestion.rpt
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
set entries [check_congestion_over_capacity $dir/congestion.rpt]
puts "metal_eco: $entries gcell edges at their adjusted capacity, none over"
if {$entries} {
    set markers [$block findMarkerCategory "Global route"]
    if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
}

# Options of the router that keep it from adding cells of its own, such as
# antenna diodes, come from METAL_ROUTE_OPTIONS (tools/tools.mk).
set route_options [expr {[info exists ::env(METAL_ROUTE_OPTIONS)] ? $::env(METAL_ROUTE_OPTIONS) : ""}]
set drc_report $dir/drc.rpt
proc route {} {
    global drc_report route_options
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 \
        -droute_end_iter 64 -verbose 1 {*}$route_options
}

proc check_cell_count {step} {
    global block cell_count dir
    set now [llength [$block getInsts]]
    if {$now != $cell_count} {
        write_db $dir/metal_failed.odb
        error "metal_eco: $step left [expr {$now - $cell_count}] cells more than the start, and a metal-only change adds none"
    }
}

route
check_cell_count "detailed routing"

# Antenna violations of the rerouted nets are repaired with metal jumpers
# alone, because a diode is a cell. A violation that jumpers cannot cure
# stops the stage.
set round 0
while {[set antennas [check_antennas -report_file $dir/antenna_$round.rpt]] && $round < 3} {
    puts "metal_eco: $antennas antenna violations, round $round"
    incr round
    repair_antennas -jumper_only -ratio_margin 30
    check_cell_count "antenna repair"
    route
    check_cell_count "detailed routing"
}
if {$antennas} {
    error "metal_eco: $antennas nets break an antenna rule after $round rounds of jumpers ($dir/antenna_$round.rpt); a diode would add a cell"
}

if {![file readable $drc_report]} { error "metal_eco: no violation report $drc_report" }
set in [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
if {$violations} {
    write_db $dir/metal_failed.odb
    error "metal_eco: $violations routing violations remain ($drc_report)"
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# Fill stays as placed on the start layout. The DEF is written before
# extraction, which drops the router's patches.
write_db      $dir/$top.odb
write_def     $dir/$top.def
write_verilog $dir/$top.v

set out [open $dir/metal.txt w]
puts $out "change list       [file tail $change_file]"
foreach line $applied {
    puts $out "applied           $line"
}
puts $out "cells             $cell_count before and after"
puts $out "nets rerouted     [llength $touched]"
foreach net [lsort [lmap net $touched { $net getName }]] {
    puts $out "rerouted          $net"
}
puts $out "antenna rounds    $round"
puts $out "router violations $violations"
close $out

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

# Paths through every pin that the change list reconnected
file delete $dir/changed_paths.txt
foreach change $changes {
    set pins {}
    switch -- [lindex $change 1] {
        repeater   { set pins [list [lindex $change 2]/*] }
        connect    { set pins [list [lindex $change 2]] }
        reset      { set pins [list [lindex $change 2]] }
    }
    foreach pattern $pins {
        foreach corner [dict keys $timing_corners] {
            report_checks -path_delay min_max -scenes $corner -through [get_pins $pattern] \
                -fields {capacitance slew fanout} -digits 3 >> $dir/changed_paths.txt
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
