# ==============================================================================
# clock_groups.tcl  clock sinks and groups behind the root gates
# ==============================================================================

# Register and macro clock pins behind a net, through leaf gates, buffers and
# inverters.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_supply [$iterm getMTerm]]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm Q] ne "NULL"} {
            lappend sinks $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend sinks {*}[clock_sinks [$output getNet]]
            }
        }
    }
    return $sinks
}

# The root gates are the sdlclkp cells of the clock gate wrappers, whatever
# size repair may have given them.
proc root_gates {} {
    set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *u_gate_*]
    if {![llength $gates]} { error "no root clock gate" }
    return $gates
}

# Group name and sink pins of the root gates, copies of a gate joining their
# group, then the sinks of clk that no root gate stops, as the group "free".
proc clock_groups {} {
    set block [ord::get_db_block]
    set groups {}
    set gated {}
    foreach gate [root_gates] {
        set name [get_full_name $gate]
        regexp {u_gate_([a-z]+)} $name -> group
        if {$::dual && [regexp {^g_lane\\?\[([0-9]+)} $name -> lane]} { append group $lane }
        set sinks [clock_sinks [[[$block findInst $name] findITerm GCLK] getNet]]
        if {![llength $sinks]} { error "root gate $name drives no register" }
        dict lappend groups $group {*}$sinks
        foreach iterm $sinks { dict set gated $iterm 1 }
    }
    set free {}
    foreach iterm [clock_sinks [[$block findBTerm clk] getNet]] {
        if {![dict exists $gated $iterm]} { lappend free $iterm }
    }
    dict set groups free $free
    return $groups
}

proc sink_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain_name {name} {
    string map {\\ {}} $name
}

# Early and late arrival of the rising clock edge at a pin. A pin that the
# timer gives no such arrival stops the report.
proc rising_arrival {clock corner pin_name} {
    set text ""
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin_name]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising $clock arrival at $pin_name in corner $corner: [string trim $text]"
    }
    list $early $late
}

# Mean of the midway arrivals over the register pins of a sink list; macro
# clock pins are left out, as for the port budgets.
proc mean_register_arrival {clock corner sinks} {
    set sum 0.0
    set count 0
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lassign [rising_arrival $clock $corner [sink_name $iterm]] early late
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    if {!$count} { error "$clock reaches no register" }
    expr {$sum / $count}
}
