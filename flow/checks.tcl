# ==============================================================================
# checks.tcl  queries and checks shared by the stages
# ==============================================================================

proc um {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc macro_insts {} {
    if {[info exists ::macro_list]} { return $::macro_list }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    set ::macro_list $found
}

# The one macro that a pattern of the plan names; an optional entry may match
# none, and then gives NULL.
proc find_macro {pattern {presence required}} {
    set found {}
    foreach inst [macro_insts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {![llength $found] && $presence eq "optional"} { return NULL }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc core_box {} {
    box_um [[ord::get_db_block] getCoreArea]
}

proc clip_to_core {box} {
    lassign [core_box] cx0 cy0 cx1 cy1
    lassign $box x0 y0 x1 y1
    list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]
}

proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$w <= 0 || $h <= 0} { return 0.0 }
    expr {$w * $h}
}

proc is_supply {mterm} {
    expr {[$mterm getSigType] in {POWER GROUND}}
}

# ------------------------------------------------------------------------------
# Macro pins and keep-outs
# ------------------------------------------------------------------------------

# Edges (N, S, E, W) of a placed macro that carry a connected signal pin.
proc macro_pin_edges {inst} {
    set key [$inst getName],[$inst getOrient],[$inst getLocation]
    if {[info exists ::macro_pin_edges($key)]} { return $::macro_pin_edges($key) }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[is_supply [$iterm getMTerm]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set cx [expr {($px0 + $px1) / 2}]
        set cy [expr {($py0 + $py1) / 2}]
        set gaps [dict create W [expr {$cx - $x0}] E [expr {$x1 - $cx}] S [expr {$cy - $y0}] N [expr {$y1 - $cy}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        if {$edge ni $edges} { lappend edges $edge }
    }
    set ::macro_pin_edges($key) [lsort $edges]
}

proc edge_strip {box edge width} {
    lassign $box x0 y0 x1 y1
    switch $edge {
        N { list [expr {$x0 - $width}] $y1 [expr {$x1 + $width}] [expr {$y1 + $width}] }
        S { list [expr {$x0 - $width}] [expr {$y0 - $width}] [expr {$x1 + $width}] $y0 }
        E { list $x1 [expr {$y0 - $width}] [expr {$x1 + $width}] [expr {$y1 + $width}] }
        W { list [expr {$x0 - $width}] [expr {$y0 - $width}] $x0 [expr {$y1 + $width}] }
    }
}

proc keepout_boxes {inst} {
    global keepout
    set boxes {}
    foreach edge [macro_pin_edges $inst] {
        lappend boxes [edge_strip [box_um [$inst getBBox]] $edge $keepout]
    }
    return $boxes
}

# Free distance in front of a macro edge, to the next macro or the core edge.
proc edge_clearance {inst edge} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [core_box] cx0 cy0 cx1 cy1
    set gap [dict get [dict create N [expr {$cy1 - $y1}] S [expr {$y0 - $cy0}] E [expr {$cx1 - $x1}] W [expr {$x0 - $cx0}]] $edge]
    foreach other [macro_insts] {
        if {$other eq $inst} continue
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        set across_x [expr {$ox1 > $x0 && $ox0 < $x1}]
        set across_y [expr {$oy1 > $y0 && $oy0 < $y1}]
        switch $edge {
            N { if {$across_x && $oy0 >= $y1} { set gap [expr {min($gap, $oy0 - $y1)}] } }
            S { if {$across_x && $oy1 <= $y0} { set gap [expr {min($gap, $y0 - $oy1)}] } }
            E { if {$across_y && $ox0 >= $x1} { set gap [expr {min($gap, $ox0 - $x1)}] } }
            W { if {$across_y && $ox1 <= $x0} { set gap [expr {min($gap, $x0 - $ox1)}] } }
        }
    }
    return $gap
}

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

proc check_macros {} {
    global macro_orients
    set faults {}
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [[ord::get_db_block] getCoreArea]
    set macros [macro_insts]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$inst getOrient] ni $macro_orients} { lappend faults "$name has orientation [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    foreach a $macros {
        foreach b $macros {
            if {[string compare [$a getName] [$b getName]] >= 0} continue
            if {[overlap_area [box_um [$a getBBox]] [box_um [$b getBBox]]] > 0} {
                lappend faults "[$a getName] overlaps [$b getName]"
            }
        }
    }
    if {[llength $faults]} { error "illegal macros: [join $faults {; }]" }
    puts "macros: [llength $macros] placed legally"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

proc check_supply_pins {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {![is_supply $mterm]} continue
            set net [$iterm getNet]
            set wanted [expr {[$mterm getSigType] eq "POWER" ? "VPWR" : "VGND"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend faults "[$inst getName]/[$mterm getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins not on their supply net: [join [lrange $faults 0 19] { }]"
    }
    puts "supplies: every supply pin connected"
}

# Before legal placement only fixed cells (taps and macros) are held to the
# grid, since placed cells sit off their rails until detailed placement.
proc check_grid {{scope all}} {
    set options [expr {$scope eq "fixed" ? "-floorplanning" : ""}]
    foreach net {VPWR VGND} {
        if {![check_power_grid -net $net {*}$options]} { error "power grid of $net is not connected" }
    }
}

# ------------------------------------------------------------------------------
# Timing constraints
# ------------------------------------------------------------------------------

proc check_constrained {report} {
    set text ""
    sta::with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set out [open $report w]
    puts $out $text
    sta::with_output_to_variable unconstrained { report_checks -unconstrained -format end -group_path_count 50 }
    puts $out $unconstrained
    close $out
    # Scan data pins are idle in functional mode, where scan_en is held at 0,
    # so they alone may stand as unconstrained endpoints.
    set faults {}
    set heading ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[string match -nocase "warning*" $line]} {
            set heading $line
            if {![string match "*unconstrained endpoints*" $line]} { lappend faults $line }
        } elseif {[string match "*unconstrained endpoints*" $heading] && ![string match */SCD $line]} {
            lappend faults "unconstrained endpoint $line"
        }
    }
    if {[llength $faults]} { error "timing setup is not clean ($report): [join [lrange $faults 0 9] {; }]" }
    puts "constraints: check_setup clean"
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Named boxes of the planned regions: the channels between rows, the spine
# beside each bank and surface row, the edge strips and the row 1 logic area.
proc plan_regions {} {
    global macro_rows
    lassign [core_box] cx0 cy0 cx1 cy1
    set rows {}
    foreach row $macro_rows {
        set y0 1e9; set y1 -1e9; set members {}
        foreach entry $row {
            lassign $entry pattern side orient presence
            set inst [find_macro $pattern $presence]
            if {$inst eq "NULL"} continue
            set box [box_um [$inst getBBox]]
            set y0 [expr {min($y0, [lindex $box 1])}]
            set y1 [expr {max($y1, [lindex $box 3])}]
            dict set members $side $box
        }
        lappend rows [list $y0 $y1 $members]
    }
    set regions {}
    set below $cy0
    set index 0
    foreach row $rows {
        lassign $row y0 y1 members
        dict set regions channel$index [list $cx0 $below $cx1 $y0]
        if {[dict exists $members row1_west]} {
            set west [dict get $members row1_west]
            set east [dict get $members row1_east]
            dict set regions row1_logic [list $cx0 $y0 [lindex $west 0] $y1]
            dict set regions row1_gap   [list [lindex $west 2] $y0 [lindex $east 0] $y1]
            dict set regions row1_east  [list [lindex $east 2] $y0 $cx1 $y1]
        } else {
            set west [dict get $members west]
            dict set regions west_strip[expr {$index + 1}] [list $cx0 $y0 [lindex $west 0] $y1]
            if {[dict exists $members east]} {
                set east [dict get $members east]
                dict set regions spine[expr {$index + 1}]      [list [lindex $west 2] $y0 [lindex $east 0] $y1]
                dict set regions east_strip[expr {$index + 1}] [list [lindex $east 2] $y0 $cx1 $y1]
            } else {
                dict set regions spine[expr {$index + 1}]      [list [lindex $west 2] $y0 $cx1 $y1]
            }
        }
        set below $y1
        incr index
    }
    dict set regions channel$index [list $cx0 $below $cx1 $cy1]
    return $regions
}

# Two lanes: the channels between rows 3 and 4, between rows 4 and 5 and the
# north band are split at the middle of the core, lane 0 taking the west half
# and lane 1 the east half, where the result path also stands. The central
# channel beside rows 4 and 5 stays whole, since the placer puts lane 1
# beside row 4 and lane 0 beside row 5 there (run r75).
proc lane_halves {regions} {
    lassign [core_box] cx0 cy0 cx1 cy1
    set middle [expr {0.5 * ($cx0 + $cx1)}]
    set split {}
    dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$name in {channel3 channel4 channel5}} {
            dict set split ${name}_west [list $x0 $y0 $middle $y1]
            dict set split ${name}_east [list $middle $y0 $x1 $y1]
        } else {
            dict set split $name $box
        }
    }
    return $split
}

# Cell area over free area (less macros and hard blockages) of each region.
# A cell counts in the region that holds its centre.
proc region_densities {} {
    set block [ord::get_db_block]
    set regions [plan_regions]
    if {$::dual} { set regions [lane_halves $regions] }
    set hard {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lappend hard [box_um [$blockage getBBox]]
    }
    foreach inst [macro_insts] { lappend hard [box_um [$inst getBBox]] }
    dict for {name box} $regions { set used($name) 0.0 }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set cx [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
        set cy [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
        dict for {name region} $regions {
            lassign $region x0 y0 x1 y1
            if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
                set used($name) [expr {$used($name) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                break
            }
        }
    }
    set result {}
    dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        set free [expr {($x1 - $x0) * ($y1 - $y0)}]
        foreach taken $hard { set free [expr {$free - [overlap_area $box $taken]}] }
        set density [expr {$free > 1.0 ? $used($name) / $free : 0.0}]
        lappend result $name [list $density $used($name) $free]
    }
    return $result
}

proc report_densities {file} {
    global region_density
    set out [open $file w]
    puts $out [format "%-14s %8s %12s %12s" region density cell_um2 free_um2]
    set worst 0.0
    foreach {name figures} [region_densities] {
        lassign $figures density used free
        set worst [expr {max($worst, $density)}]
        puts $out [format "%-14s %7.1f%% %12.0f %12.0f" $name [expr {100 * $density}] $used $free]
    }
    puts $out [format "%-14s %7.1f%%  (limit %.0f%%)" worst [expr {100 * $worst}] [expr {100 * $region_density}]]
    close $out
    return $worst
}

# Standard cells and taps over the core area not covered by macros.
proc utilization {} {
    lassign [core_box] cx0 cy0 cx1 cy1
    set free [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
    set cells 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set free [expr {$free - $area}]
        } elseif {[$master isCore] && ![regexp {__(fill|decap)} [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    list [expr {100.0 * $cells / $free}] $cells $free
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

# Span along an edge, in um of die coordinates, for a pin group.
proc pin_span {edge span} {
    global north_pin_span macro_rows
    lassign [box_um [[ord::get_db_block] getDieArea]] dx0 dy0 dx1 dy1
    lassign [core_box] cx0 cy0 cx1 cy1
    switch $span {
        mid    { set middle [expr {($dy0 + $dy1) / 2}]
                 return [list [expr {$middle - 20}] [expr {$middle + 20}]] }
        row1   { set first [box_um [[find_macro [lindex $macro_rows 0 0 0]] getBBox]]
                 return [list $cy0 [lindex $first 3]] }
        hub    { lassign [dict get [plan_regions] channel2] - y0 - y1
                 set middle [expr {($y0 + $y1) / 2}]
                 return [list [expr {$middle - 20}] [expr {$middle + 20}]] }
        north  { return [list [expr {$dy1 - $north_pin_span}] $cy1] }
        all    { if {$edge in {top bottom}} { return [list $cx0 $cx1] } else { return [list $cy0 $cy1] } }
        inner  { global edge_strip
                 if {$edge in {top bottom}} { return [list [expr {$cx0 + $edge_strip}] [expr {$cx1 - $edge_strip}]] }
                 return [list [expr {$cy0 + $edge_strip}] [expr {$cy1 - $edge_strip}]] }
    }
    error "unknown pin span $span"
}
