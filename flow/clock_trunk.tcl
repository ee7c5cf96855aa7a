# ==============================================================================
# clock_trunk.tcl  trunk, taps, parts and balance of the clock tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------------------

proc clock_master {name} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} { error "no cell sky130_fd_sc_hd__$name" }
    return $master
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "clock net $name exists already" }
    $net setSigType CLOCK
    return $net
}

# A new cell at a point clear of the macros, driven by in_net, driving a new
# net that is returned.
proc new_clock_cell {master_name name in_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [clock_master $master_name] $name]
    if {$inst eq "NULL"} { error "clock cell $name exists already" }
    lassign [clear_of_macros $x $y] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set out [new_clock_net ${name}_out]
    foreach iterm [$inst getITerms] {
        if {[is_supply [$iterm getMTerm]]} continue
        if {[$iterm isOutputSignal]} { $iterm connect $out } else { $iterm connect $in_net }
    }
    return $out
}

# A centroid that falls on a macro or its keep-out moves to the nearest edge
# of that area, since a cell must stand in a row.
proc clear_of_macros {x y} {
    global keepout
    set margin [expr {$keepout + 2.0}]
    foreach inst [macro_insts] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set x0 [expr {$x0 - $margin}]
        set y0 [expr {$y0 - $margin}]
        set x1 [expr {$x1 + $margin}]
        set y1 [expr {$y1 + $margin}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    lassign [core_box] cx0 cy0 cx1 cy1
    list [expr {min(max($x, $cx0 + 2.0), $cx1 - 10.0)}] [expr {min(max($y, $cy0 + 2.0), $cy1 - 4.0)}]
}

proc load_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list [um $x] [um $y]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Loads are split into taps by k-means on their places. The count starts at
# one tap per tap_loads loads and grows, up to four, until no tap spans more
# than tap_span (width plus height of its bounding box).
proc split_loads {iterms tap_loads tap_span} {
    set points {}
    foreach iterm $iterms { lappend points [load_point $iterm] }
    set count [expr {max(1, int(ceil([llength $iterms] / double($tap_loads))))}]
    while 1 {
        set labels [kmeans $points $count]
        set widest 0.0
        for {set k 0} {$k < $count} {incr k} {
            set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
            foreach point $points label $labels {
                if {$label != $k} continue
                lassign $point x y
                set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
                set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
            }
            set widest [expr {max($widest, $x1 - $x0 + $y1 - $y0)}]
        }
        if {$widest <= $tap_span || $count >= 4} break
        incr count
    }
    set taps {}
    for {set k 0} {$k < $count} {incr k} {
        set members {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms point $points label $labels {
            if {$label != $k} continue
            lappend members $iterm
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        if {![llength $members]} continue
        set n [llength $members]
        lappend taps [list [expr {$sum_x / $n}] [expr {$sum_y / $n}] $members]
    }
    return $taps
}

# Plain k-means, seeded at evenly spaced ranks of the points sorted by x, so
# that the result repeats from run to run.
proc kmeans {points count} {
    set sorted [lsort -real -index 0 [lsort -real -index 1 $points]]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set index [expr {int(($k + 0.5) * [llength $sorted] / $count)}]
        lappend centres [lindex $sorted $index]
    }
    set labels {}
    for {set pass 0} {$pass < 40} {incr pass} {
        set new_labels {}
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance 1e18
            set k 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} { set best $k; set best_distance $distance }
                incr k
            }
            lappend new_labels $best
        }
        if {$new_labels eq $labels} break
        set labels $new_labels
        set new_centres {}
        for {set k 0} {$k < $count} {incr k} {
            set sum_x 0.0; set sum_y 0.0; set n 0
            foreach point $points label $labels {
                if {$label != $k} continue
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr n
            }
            lappend new_centres [expr {$n ? [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]] : [lindex $centres $k]}]
        }
        set centres $new_centres
    }
    return $labels
}

# ------------------------------------------------------------------------------
# Runs of inverters
# ------------------------------------------------------------------------------

proc path_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

proc point_along {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set step [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$distance <= $step && $step > 0} {
            set f [expr {$distance / $step}]
            return [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $points end]
}

# Inverters spread evenly along a path from its driver, each driving about
# stage_length of wire, their count even or odd as the polarity at the end
# needs. The last one drives the final segment, so that the loads at the
# distribution point end the run. Returns the net of the last stage.
proc inverter_run {name in_net points stage_length parity} {
    set length [path_length $points]
    set best ""
    for {set stages [expr {$parity eq "odd" ? 1 : 0}]} {$stages <= 16} {incr stages 2} {
        set error [expr {abs($length / ($stages + 1) - $stage_length)}]
        if {$best eq "" || $error < $best_error} { set best $stages; set best_error $error }
    }
    set net $in_net
    for {set k 1} {$k <= $best} {incr k} {
        lassign [point_along $points [expr {$length * $k / ($best + 1)}]] x y
        set net [new_clock_cell clkinv_16 ${name}_inv$k $net $x $y]
    }
    return $net
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# ------------------------------------------------------------------------------
# Insertion delay by part
# ------------------------------------------------------------------------------

# Late arrival of the rising clock edge at a pin, whichever way the pin
# switches on it.
proc clock_edge_arrival {corner pin_name} {
    set text ""
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin_name]]
    if {![regexp {\(clk \^\) r (\S+) f (\S+)} $text -> rise fall]} {
        error "no arrival of the rising clk edge at $pin_name: [string trim $text]"
    }
    set value [expr {$rise ne "---:---" ? $rise : $fall}]
    if {[scan $value %f:%f early late] != 2} { error "unreadable arrival $value at $pin_name" }
    return $late
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
    error "[$inst getName] has no output"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] has no output"
}

# The clock input of a cell of the tree.
proc clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no clock input"
}

proc trunk_cell {inst} {
    expr {[string match clock_root* [$inst getName]] || [string match clock_trunk* [$inst getName]]}
}

# For each tap, as late arrivals at one corner: the trunk from the pin to the
# first cell of the tap, the root gate (or the free tap's copy of it), every
# other cell between the trunk and the head (balancing delay cells, or any
# cell put there), the head, and the tree below the head to the registers
# (mean and latest). Each cell is booked to its part by walking back from the
# head to the trunk. Returns the lines of the table.
proc tree_parts {corner} {
    set block [ord::get_db_block]
    set lines [list [format "%-18s %6s %6s %6s %6s %6s %6s %6s %6s %6s" tap loads trunk gate delay head tree tree mean latest]]
    lappend lines [format "%-18s %6s %6s %6s %6s %6s %6s %6s %6s %6s" "" "" "" "" "" "" mean latest "" ""]
    set heads {}
    foreach inst [$block getInsts] {
        if {[string match clock_*_head [$inst getName]]} { lappend heads [$inst getName] }
    }
    foreach head [lsort -dictionary $heads] {
        set tap [string range $head 0 end-5]
        set head_inst [$block findInst $head]

        # walk back from the head to the trunk
        set first $head_inst
        set gate ""
        while 1 {
            set driver ""
            foreach iterm [[[clock_input $first] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { error "no driver in front of [$first getName]" }
            if {[trunk_cell $driver]} break
            if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
                if {$gate ne ""} { error "tap $tap has two root gates" }
                set gate $driver
            }
            set first $driver
        }

        set start [clock_edge_arrival $corner "[$first getName]/[[[clock_input $first] getMTerm] getName]"]
        set gate_delay 0.0
        if {$gate ne ""} {
            set gate_delay [expr {[clock_edge_arrival $corner "[$gate getName]/GCLK"] - [clock_edge_arrival $corner "[$gate getName]/CLK"]}]
        }
        set head_in [clock_edge_arrival $corner "$head/A"]
        set head_out [clock_edge_arrival $corner [output_pin $head_inst]]
        set sum 0.0
        set latest 0.0
        set count 0
        foreach iterm [clock_sinks [output_net $head_inst]] {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            set arrival [clock_edge_arrival $corner [sink_name $iterm]]
            set sum [expr {$sum + $arrival}]
            set latest [expr {max($latest, $arrival)}]
            incr count
        }
        if {!$count} { error "tap $tap reaches no register" }
        set mean [expr {$sum / $count}]
        lappend lines [format "%-18s %6d %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f" \
            [string range $tap 6 end] $count $start $gate_delay [expr {$head_in - $start - $gate_delay}] \
            [expr {$head_out - $head_in}] [expr {$mean - $head_out}] [expr {$latest - $head_out}] $mean $latest]
    }
    return $lines
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

proc tap_mean {tap corner} {
    set sum 0.0
    set count 0
    foreach iterm [clock_sinks [output_net [[ord::get_db_block] findInst ${tap}_head]]] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set sum [expr {$sum + [clock_edge_arrival $corner [sink_name $iterm]]}]
        incr count
    }
    if {!$count} { error "tap $tap reaches no register" }
    expr {$sum / $count}
}

# Taps whose registers are reached early get delay cells in front of their
# head, until each mean arrival lies within 0.2 ns of the latest one. A cell
# that overshoots by more than 0.05 ns is swapped for the next smaller one.
proc balance_taps {taps corner} {
    set means {}
    foreach tap $taps { dict set means $tap [tap_mean $tap $corner] }
    set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - 0.1}]
    set block [ord::get_db_block]
    set delay_cells {clkdlybuf4s50_2 clkdlybuf4s25_2 clkdlybuf4s15_2 clkbuf_4}
    foreach tap $taps {
        set count 0
        set choice 0
        while {$target - [dict get $means $tap] > 0.1 && $choice < [llength $delay_cells]} {
            set cell [lindex $delay_cells $choice]
            set head [$block findInst ${tap}_head]
            lassign [$head getLocation] x y
            unset_dont_touch [get_cells ${tap}_head]
            set delay [insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -load_pins [get_pins ${tap}_head/A] \
                -location [list [um $x] [expr {[um $y] + 2.72 * ($count + 1)}]] \
                -buffer_name ${tap}_delay -net_name ${tap}_delay]
            set_dont_touch [get_cells ${tap}_head]
            estimate_parasitics -placement
            set mean [tap_mean $tap $corner]
            set inst [$block findInst [get_full_name $delay]]
            while {$mean > $target + 0.05 && $choice + 1 < [llength $delay_cells]} {
                incr choice
                $inst swapMaster [clock_master [lindex $delay_cells $choice]]
                estimate_parasitics -placement
                set mean [tap_mean $tap $corner]
            }
            set_dont_touch $delay
            dict set means $tap $mean
            incr count
        }
        puts [format "balance %-20s %2d delay cells, mean %.3f ns against %.3f ns" $tap $count [dict get $means $tap] $target]
    }
}
