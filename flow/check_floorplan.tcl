# ==============================================================================
# check_floorplan.tcl  placed layout against floorplan and scan targets
# ==============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/views.tcl
source $flow_dir/plan.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(PLACED_DEF)

set passed 0
set failed 0

proc verdict {name faults {note ""}} {
    global passed failed
    if {[llength $faults]} {
        incr failed
        puts "FAIL $name: [llength $faults] faults"
        foreach fault [lrange $faults 0 19] { puts "    $fault" }
    } else {
        incr passed
        puts "PASS $name $note"
    }
}

proc run_check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $name [list "check could not run: $message"]
    }
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die area goal is read from the locked limits of the specification.
proc limit_goal {figure} {
    global flow_dir
    set in [open [file join $flow_dir .. signoff $::env(DESIGN).limits.toml]]
    set text [read $in]
    close $in
    if {[regexp [format {figure\s*=\s*"%s"\s*\n\s*max\s*=\s*([0-9.]+)} $figure] $text -> value]} {
        return $value
    }
    error "the limits hold no goal $figure"
}

run_check core_area {
    lassign [core_box] x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set faults {}
    if {$area > $core_area_limit} { lappend faults [format "core %.0f um2 over %.0f um2" $area $core_area_limit] }
    verdict core_area $faults [format "%.2f x %.2f um, %.0f um2 (limit %.0f um2)" \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] $area $core_area_limit]
}

run_check die_area {
    lassign [box_um [$block getDieArea]] x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set goal [limit_goal die_area_um2]
    set faults {}
    if {$area > $goal} { lappend faults [format "die %.0f um2 over %.0f um2" $area $goal] }
    verdict die_area $faults [format "%.2f x %.2f um, %.0f um2 (goal %.0f um2)" \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] $area $goal]
}

run_check core_aspect {
    lassign [core_box] x0 y0 x1 y1
    set ratio [expr {($y1 - $y0) / ($x1 - $x0)}]
    set faults {}
    if {abs($ratio / $core_aspect - 1.0) > $aspect_tolerance} {
        lappend faults [format "height over width %.4f, planned %.4f" $ratio $core_aspect]
    }
    verdict core_aspect $faults [format "%.4f (planned %.1f within %.1f%%)" $ratio $core_aspect [expr {100 * $aspect_tolerance}]]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

run_check utilization {
    lassign [utilization] used cells free
    set limit [expr {$utilization_pct + $utilization_margin_pct}]
    set faults {}
    if {$used > $limit} { lappend faults [format "%.2f%% over %.2f%%" $used $limit] }
    verdict utilization $faults [format "%.2f%% of %.0f um2 (limit %.1f%%)" $used $free $limit]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

run_check macro_orientation {
    set faults {}
    set planned 0
    foreach row $macro_rows {
        foreach entry $row {
            lassign $entry pattern side orient presence
            set inst [find_macro $pattern $presence]
            if {$inst eq "NULL"} continue
            incr planned
            if {[$inst getOrient] ne $orient || $orient ni $macro_orients} {
                lappend faults "[$inst getName] is [$inst getOrient], planned $orient"
            }
        }
    }
    if {[llength [macro_insts]] != $planned} {
        lappend faults "[llength [macro_insts]] macros, $planned of them in the plan"
    }
    verdict macro_orientation $faults "($planned macros)"
}

run_check macro_channels {
    set faults {}
    set edges 0
    foreach inst [macro_insts] {
        foreach edge [macro_pin_edges $inst] {
            incr edges
            set gap [edge_clearance $inst $edge]
            if {$gap < $min_channel - 1e-3} {
                lappend faults [format "%s edge %s faces %.2f um" [$inst getName] $edge $gap]
            }
        }
    }
    verdict macro_channels $faults "($edges pin edges, each facing at least $min_channel um)"
}

run_check keepouts {
    set hard {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lappend hard [box_um [$blockage getBBox]]
    }
    set faults {}
    foreach inst [macro_insts] {
        foreach edge [macro_pin_edges $inst] {
            set strip [clip_to_core [edge_strip [box_um [$inst getBBox]] $edge $keepout]]
            lassign $strip x0 y0 x1 y1
            set area [expr {($x1 - $x0) * ($y1 - $y0)}]
            set covered 0.0
            foreach box $hard { set covered [expr {$covered + [overlap_area $strip $box]}] }
            if {$covered < 0.99 * $area} {
                lappend faults [format "%s edge %s: %.0f%% of its keep-out" [$inst getName] $edge [expr {100 * $covered / $area}]]
            }
        }
    }
    verdict keepouts $faults
}

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

run_check pin_edges {
    lassign [box_um [$block getDieArea]] dx0 dy0 dx1 dy1
    set faults {}
    set count 0
    foreach group $pin_groups {
        lassign $group edge span patterns
        lassign [pin_span $edge $span] from to
        set names [port_names $patterns]
        if {![llength $names]} { lappend faults "no port matches $patterns" }
        foreach name $names {
            incr count
            set bterm [$block findBTerm $name]
            set pins [$bterm getBPins]
            if {![llength $pins]} { lappend faults "$name has no pin"; continue }
            lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
            set cx [expr {($x0 + $x1) / 2}]
            set cy [expr {($y0 + $y1) / 2}]
            switch $edge {
                left   { set on [expr {$x0 <= $dx0 + 1e-3}]; set along $cy }
                right  { set on [expr {$x1 >= $dx1 - 1e-3}]; set along $cy }
                bottom { set on [expr {$y0 <= $dy0 + 1e-3}]; set along $cx }
                top    { set on [expr {$y1 >= $dy1 - 1e-3}]; set along $cx }
            }
            if {!$on || $along < $from - 1e-3 || $along > $to + 1e-3} {
                lappend faults [format "%s at (%.2f %.2f), planned %s edge %.1f to %.1f" $name $cx $cy $edge $from $to]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set found 0
        foreach group $pin_groups {
            if {[$bterm getName] in [port_names [lindex $group 2]]} { set found 1 }
        }
        if {!$found} { lappend faults "[$bterm getName] is in no planned pin group" }
    }
    verdict pin_edges $faults "($count ports)"
}

run_check routing_layers {
    set tech [ord::get_db_tech]
    lassign [split $signal_layers -] lowest highest
    set top [[$tech findLayer $highest] getRoutingLevel]
    set faults {}
    if {$signal_layers ne "met1-met4"} { lappend faults "signal layers set to $signal_layers" }
    foreach bterm [$block getBTerms] {
        set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$supply && $layer ne $supply_layer} { lappend faults "[$bterm getName] pin on $layer" }
                if {!$supply && [[$box getTechLayer] getRoutingLevel] > $top} { lappend faults "[$bterm getName] pin on $layer" }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { lappend faults "[$net getName] on [$layer getName]"; break }
        }
    }
    verdict routing_layers $faults "(signals $signal_layers, supply pins $supply_layer)"
}

# ------------------------------------------------------------------------------
# Density
# ------------------------------------------------------------------------------

run_check region_density {
    set faults {}
    foreach {name figures} [region_densities] {
        lassign $figures density
        if {$density > $region_density + 1e-6} { lappend faults [format "%s at %.1f%%" $name [expr {100 * $density}]] }
    }
    verdict region_density $faults "(each region at most [expr {round(100 * $region_density)}]%)"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Scan data pins and output ports that a net reaches, through the buffers and
# inverters that repair and port buffering insert.
proc scan_loads {net} {
    set registers {}
    set ports [$net getBTerms]
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $master]} {
                    lappend registers $inst
                } elseif {[regexp {__(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend further [$pin getNet]
                            lappend ports {*}[[$pin getNet] getBTerms]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    list $registers $ports
}

run_check scan_chains {
    set faults {}
    set on_chain {}
    set lengths {}
    for {set index 0} {$index <= $scan_chains_clk} {incr index} {
        set domain [expr {$index < $scan_chains_clk ? "clk" : "reg_clk"}]
        set start [$block findBTerm "scan_in\[$index\]"]
        set end   [$block findBTerm "scan_out\[$index\]"]
        if {$start eq "NULL" || $end eq "NULL"} { lappend faults "chain $index has no ports"; continue }
        set net [$start getNet]
        set length 0
        set last ""
        while {1} {
            if {$net eq "NULL"} { lappend faults "chain $index is open after $length registers"; break }
            lassign [scan_loads $net] next ports
            if {$end in $ports} break
            if {[llength $next] > 1} { lappend faults "chain $index forks at [$net getName]" }
            if {![llength $next]} { lappend faults "chain $index ends at [$net getName] without reaching scan_out\[$index\]"; break }
            set next [lindex $next 0]
            if {[dict exists $on_chain [$next getName]]} { lappend faults "[$next getName] is on two chains or loops"; break }
            dict set on_chain [$next getName] $index
            if {[clock_source $next] ne $domain} { lappend faults "[$next getName] on chain $index is not clocked by $domain" }
            set last $next
            incr length
            set net [output_net $next]
        }
        if {$last ne "" && [is_sync_first_stage $last]} { lappend faults "chain $index ends on synchronizer stage [$last getName]" }
        if {$index < $scan_chains_clk} { lappend lengths $length }
        if {$length == 0} { lappend faults "chain $index is empty" }
    }
    foreach inst [$block getInsts] {
        if {[is_scan_flop [$inst getMaster]] && ![dict exists $on_chain [$inst getName]]} {
            lappend faults "[$inst getName] is on no chain"
        }
        if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
            lappend faults "[$inst getName] is no scan flip-flop"
        }
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend faults "clk chains are unbalanced: $lengths"
    }
    verdict scan_chains $faults "(lengths $lengths and [expr {[dict size $on_chain] - [tcl::mathop::+ 0 {*}$lengths]}] on reg_clk)"
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
