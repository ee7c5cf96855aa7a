# ==============================================================================
# macro_pins.tcl  places beside SRAM pins, driver copies and pin drivers
# ==============================================================================

# A point just outside the keep-out in front of the macro edge that holds the
# pin, level with the pin.
proc beside_pin {inst iterm} {
    global keepout
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [$iterm getAvgXY] found px py
    set px [um $px]
    set py [um $py]
    set gap [expr {$keepout + 1.0}]
    set edges [list [list [expr {$px - $x0}] [expr {$x0 - $gap - 5.0}] $py] \
                    [list [expr {$x1 - $px}] [expr {$x1 + $gap}] $py] \
                    [list [expr {$py - $y0}] $px [expr {$y0 - $gap - 3.0}]] \
                    [list [expr {$y1 - $py}] $px [expr {$y1 + $gap}]]]
    lrange [lindex [lsort -real -index 0 $edges] 0] 1 2
}

# A copy of a clock driver, on the same input net, takes over one load pin.
proc clone_driver {driver iterm} {
    set block [ord::get_db_block]
    set index [llength [$block getInsts]]
    set copy [odb::dbInst_create $block [$driver getMaster] "macro_clock_driver_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    foreach pin [$driver getITerms] {
        if {[is_supply [$pin getMTerm]] || [$pin getNet] eq "NULL"} continue
        set twin [$copy findITerm [[$pin getMTerm] getName]]
        if {[$pin isOutputSignal]} { $twin connect $net } else { $twin connect [$pin getNet] }
    }
    $iterm disconnect
    $iterm connect $net
    return $copy
}

# ------------------------------------------------------------------------------
# Address and mask drivers
# ------------------------------------------------------------------------------

set sram_pin_patterns {addr0* addr1* wmask0*}

# A net driven by a cell without inputs, a tie cell, never switches.
proc tied_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal]} { return 0 }
        }
        return 1
    }
    return 0
}

# Address and write-mask pins of every SRAM that logic drives
proc sram_address_pins {} {
    global sram_pin_patterns
    set pins {}
    foreach inst [macro_insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [tied_net $net]} continue
            set name [[$iterm getMTerm] getName]
            foreach pattern $sram_pin_patterns {
                if {[string match $pattern $name]} {
                    lappend pins $iterm
                    break
                }
            }
        }
    }
    return $pins
}

# Boxes that a cell placed by hand must stay clear of: fixed cells, hard
# blockages and every macro with its keep-out.
proc placement_obstacles {} {
    global keepout
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            lappend boxes [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] \
                                [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
        } elseif {[$inst isFixed]} {
            lappend boxes [box_um [$inst getBBox]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend boxes [box_um [$blockage getBBox]] }
    }
    return $boxes
}

# The free site nearest to a point {x y}, as the lower left corner and the
# orientation of its row. Only fixed objects count, since the legalizer moves
# the other cells out of the way afterwards.
proc free_site {master point obstacles reach} {
    lassign $point x y
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set nearby {}
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x1 > $x - $reach && $x0 < $x + $width + $reach &&
            $y1 > $y - $reach && $y0 < $y + $height + $reach} {
            lappend nearby $box
        }
    }
    set candidates {}
    foreach row [[ord::get_db_block] getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        if {abs($ry0 - $y) > $reach || $rx1 < $x - $reach || $rx0 > $x + $reach} continue
        set step [um [$row getSpacing]]
        set first [expr {max(0, int(ceil(($x - $reach - $rx0) / $step)))}]
        set last [expr {int(floor(($x + $reach - $rx0) / $step))}]
        for {set index $first} {$index <= $last} {incr index} {
            set cx [expr {$rx0 + $index * $step}]
            if {$cx + $width > $rx1 + 1e-6} break
            set distance [expr {abs($cx - $x) + abs($ry0 - $y)}]
            if {$distance <= $reach} {
                lappend candidates [list $distance $cx $ry0 $ry1 [$row getOrient]]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance cx cy0 cy1 orient
        set cx1 [expr {$cx + $width}]
        set free 1
        foreach box $nearby {
            lassign $box x0 y0 x1 y1
            if {$x0 < $cx1 - 1e-6 && $x1 > $cx + 1e-6 && $y0 < $cy1 - 1e-6 && $y1 > $cy0 + 1e-6} {
                set free 0
                break
            }
        }
        if {$free} { return [list $cx $cy0 $orient] }
    }
    return {}
}

# Repair sizes, removes and rebuilds buffers that it did not make itself, so
# each driver and its short net to the pin are marked dont_touch. The drivers
# are also locked on their sites, because the legalizer trades distance for
# wire length, and it moved unlocked drivers up to 53 um along the 12 um
# strips beside the core edge (run r54).
proc drive_sram_pins {cell reach} {
    set master [[ord::get_db] findMaster $cell]
    set obstacles [placement_obstacles]
    set count 0
    foreach iterm [sram_address_pins] {
        set inst [$iterm getInst]
        set point [beside_pin $inst $iterm]
        set site [free_site $master $point $obstacles $reach]
        if {![llength $site]} {
            error "no free site within $reach um of [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lassign $site x y orient
        set driver [insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $iterm] \
            -location [list $x $y] -buffer_name sram_pin_driver -net_name sram_pin]
        set name [get_full_name $driver]
        place_inst -name $name -location [list $x $y] -orientation $orient -status LOCKED
        set_dont_touch $driver
        set_dont_touch [get_nets [[$iterm getNet] getName]]
        lappend obstacles [box_um [[[ord::get_db_block] findInst $name] getBBox]]
        incr count
    }
    return $count
}

# Driver, its distance from the pin and the pin's slew, one line a pin
proc report_sram_pin_drivers {file} {
    set out [open $file w]
    puts $out [format "%-72s %-24s %-22s %8s %8s" pin driver master dist_um slew_ns]
    set worst_distance 0.0
    set worst_slew 0.0
    foreach iterm [sram_address_pins] {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs([um $pin_x] - [um $driver_x]) + abs([um $pin_y] - [um $driver_y])}]
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        set worst_distance [expr {max($worst_distance, $distance)}]
        set worst_slew [expr {max($worst_slew, $slew)}]
        puts $out [format "%-72s %-24s %-22s %8.1f %8.4f" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $distance $slew]
    }
    close $out
    list $worst_distance $worst_slew
}
