# ==============================================================================
# macro_pins.tcl  places beside SRAM pins and driver copies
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
