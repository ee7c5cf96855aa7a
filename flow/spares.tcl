# ==============================================================================
# spares.tcl  spare clusters for metal-only changes
# ==============================================================================

# Clusters of each configuration. The grid pass takes as many as the reach
# needs (75 for one lane and 92 for two on their first placements), and the
# rest go to the regions by their cell area.
set spare_clusters [expr {$dual ? 100 : 82}]
set spare_reach    150.0

# Cells of one cluster, by name, master and free sites in front, in three
# runs of about 20 um that are placed on adjacent rows. The tie sits between
# two spare gates with a free site on each side, since conb_1 beside some
# masters breaks npc.2 and the legalizer does not pad a fixed cell.
set spare_runs {
    {reg_a sdfrtp_1 0 inv_a inv_2 0 nand2_a nand2_2 0 nor2_a nor2_2 0 buf buf_4 0}
    {reg_b sdfrtp_1 0 inv_b inv_2 0 nand2_b nand2_2 0 nor2_b nor2_2 0 mux2 mux2_2 0}
    {a21oi a21oi_2 0 o21ai o21ai_2 0 a22o a22o_2 0 tie conb_1 1 xor2 xor2_2 1}
}

# The edge strips hold rows of 12 and 13 free sites on either side of a tap,
# less than a scan register's 25, so a cluster there takes the gates alone,
# one or two to a row.
set spare_narrow_runs {
    {inv_a inv_2 0 tie conb_1 1 inv_b inv_2 1}
    {nand2_a nand2_2 0} {nand2_b nand2_2 0} {nor2_a nor2_2 0} {nor2_b nor2_2 0}
    {a21oi a21oi_2 0} {o21ai o21ai_2 0} {a22o a22o_2 0} {xor2 xor2_2 0}
    {mux2 mux2_2 0} {buf buf_4 0}
}

# Regions whose density at global placement is at or above the first figure
# take no cluster of the area pass, and a grid cluster only where no other
# site reaches their rows. At or above the second they hold no cluster, and
# their rows are left out of the reach rule, since repair added 0.5% to the
# densest region of two lanes (run r75) and two clusters there, full or of
# gates alone, left it at 60.03% and 60.1% (run r79).
set spare_dense_density 0.575
set spare_empty_density 0.585

# The gap between the row 1 macros and the area east of the code spectrum
# carry the transform's wires past row 1, and global routing overflowed
# beside the clusters there and at their mouths (run r79). They hold no
# cluster, and neither does the channel 60 um in front of each end and 30 um
# to each side, and their rows are left out of the reach rule.
set spare_keepout_regions {row1_gap row1_east}
set spare_keepout_mouth   60.0
set spare_keepout_side    30.0

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

# Free spans of every row, in um, less macros with their keep-outs, hard
# blockages and fixed cells.
proc row_spans {} {
    set spans {}
    set obstacles [placement_obstacles]
    foreach row [[ord::get_db_block] getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        set cuts {}
        foreach box $obstacles {
            lassign $box x0 y0 x1 y1
            if {$y0 < $ry1 - 1e-6 && $y1 > $ry0 + 1e-6 && $x1 > $rx0 && $x0 < $rx1} {
                lappend cuts [list [expr {max($x0, $rx0)}] [expr {min($x1, $rx1)}]]
            }
        }
        set start $rx0
        foreach cut [lsort -real -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x0 - $start > 1.0} { lappend spans [list $start $ry0 $x0 $ry1] }
            set start [expr {max($start, $x1)}]
        }
        if {$rx1 - $start > 1.0} { lappend spans [list $start $ry0 $rx1 $ry1] }
    }
    return $spans
}

proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
    expr {$dx + $dy}
}

proc region_of {x y regions} {
    dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
    }
    return ""
}

proc spare_regions {} {
    set regions [plan_regions]
    if {$::dual} { set regions [lane_halves $regions] }
    return $regions
}

# ------------------------------------------------------------------------------
# Placement of one cluster
# ------------------------------------------------------------------------------

# A contiguous run of cells on the free site nearest to a point. Each entry
# is a master and a count of free sites to leave in front of it.
proc place_run {cells point obstacles reach} {
    set width 0.0
    set step 0.46
    foreach {master gap} $cells {
        set width [expr {$width + $gap * $step + [um [$master getWidth]]}]
    }
    set probe [list $width [um [[lindex $cells 0] getHeight]]]
    set site [free_span $probe $point $obstacles $reach]
    if {![llength $site]} { return {} }
    lassign $site x y orient
    set places {}
    foreach {master gap} $cells {
        set x [expr {$x + $gap * $step}]
        lappend places [list $x $y $orient]
        set x [expr {$x + [um [$master getWidth]]}]
    }
    return $places
}

# The free site nearest to a point for a box of the given size, as free_site
# does for one master.
proc free_span {size point obstacles reach} {
    lassign $point x y
    lassign $size width height
    set nearby {}
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x1 > $x - $reach - $width && $x0 < $x + $width + $reach &&
            $y1 > $y - $reach - $height && $y0 < $y + $height + $reach} {
            lappend nearby $box
        }
    }
    set candidates {}
    foreach row [[ord::get_db_block] getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        if {abs($ry0 - $y) > $reach || $rx1 < $x - $reach - $width || $rx0 > $x + $reach} continue
        set step [um [$row getSpacing]]
        set first [expr {max(0, int(ceil(($x - 0.5 * $width - $reach - $rx0) / $step)))}]
        set last [expr {int(floor(($x - 0.5 * $width + $reach - $rx0) / $step))}]
        for {set index $first} {$index <= $last} {incr index} {
            set cx [expr {$rx0 + $index * $step}]
            if {$cx + $width > $rx1 + 1e-6} break
            set distance [expr {abs($cx + 0.5 * $width - $x) + abs($ry0 - $y)}]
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

# Places the runs of cluster NN around a point and returns the cluster's box,
# or an empty list where no room was found within the reach.
proc place_cluster {index point obstacles_var {shape full}} {
    upvar 1 $obstacles_var obstacles
    global spare_runs spare_narrow_runs
    set db [ord::get_db]
    set block [ord::get_db_block]
    set prefix [format spare_%02d $index]
    set planned {}
    set trial $obstacles
    lassign $point x y
    if {$shape eq "full"} {
        set runs $spare_runs
        set offsets {0.0 2.72 -2.72}
        set reach 40.0
    } else {
        set runs $spare_narrow_runs
        set offsets [lrepeat [llength $runs] 0.0]
        set reach 60.0
    }
    foreach run $runs offset $offsets {
        set cells {}
        set names {}
        foreach {name cell gap} $run {
            set master [$db findMaster sky130_fd_sc_hd__$cell]
            if {$master eq "NULL"} { error "no master $cell" }
            lappend cells $master $gap
            lappend names $name
        }
        set places [place_run $cells [list $x [expr {$y + $offset}]] $trial $reach]
        if {![llength $places]} { return {} }
        foreach name $names {master gap} $cells place $places {
            lassign $place px py orient
            lappend planned [list $name $master $px $py $orient]
            set box [list $px $py [expr {$px + [um [$master getWidth]]}] [expr {$py + [um [$master getHeight]]}]]
            if {$name eq "tie"} {
                lset box 0 [expr {[lindex $box 0] - 0.46}]
                lset box 2 [expr {[lindex $box 2] + 0.46}]
            }
            lappend trial $box
        }
    }
    set obstacles $trial

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bx0 1e9; set by0 1e9; set bx1 -1e9; set by1 -1e9
    foreach entry $planned {
        lassign $entry name master px py orient
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        if {$inst eq "NULL"} { error "cannot create ${prefix}_$name" }
        $inst setOrient $orient
        $inst setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
        $inst setPlacementStatus FIRM
        lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
        set bx0 [expr {min($bx0, $ix0)}]; set by0 [expr {min($by0, $iy0)}]
        set bx1 [expr {max($bx1, $ix1)}]; set by1 [expr {max($by1, $iy1)}]
    }
    list $bx0 $by0 $bx1 $by1
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# The net that the registers of an area are clocked from: the port net of
# clk or reg_clk, or the output of a root gate. Leaf gates and buffers are
# passed upwards.
proc clock_root_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[string match *u_gate_* [$cell getName]] && [is_clock_gate [$cell getMaster]]} { return $net }
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock root for [$inst getName]"
}

# Clock of the registers nearest to a point, by a vote of the closest 16
proc area_clock {x y registers} {
    set keyed {}
    foreach entry $registers {
        lassign $entry rx ry net
        lappend keyed [list [expr {abs($rx - $x) + abs($ry - $y)}] $net]
    }
    set votes {}
    foreach entry [lrange [lsort -real -index 0 $keyed] 0 15] {
        dict incr votes [lindex $entry 1]
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}

proc connect_cluster {index clock} {
    set block [ord::get_db_block]
    set prefix [format spare_%02d $index]
    set tie [$block findInst ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set enable [scan_enable_net]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ${prefix}_* $name] || $inst eq $tie} continue
        if {[is_scan_flop [$inst getMaster]]} {
            [$inst findITerm D] connect $low
            [$inst findITerm RESET_B] connect $high
            [$inst findITerm SCE] connect $enable
            if {$clock eq ""} { error "spare register $name has no clock" }
            [$inst findITerm CLK] connect $clock
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[is_supply [$iterm getMTerm]] || [$iterm isOutputSignal]} continue
            $iterm connect $low
        }
        $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

# Every span of every row is sampled on tiles of 10 um. A tile counts as
# reached when its centre is within the reach less 10 um of a cluster, so
# every point of the tile is within the reach.
proc insert_spares {report} {
    global spare_clusters spare_reach spare_dense_density spare_empty_density spare_keepout_regions spare_keepout_mouth spare_keepout_side
    set block [ord::get_db_block]
    set tile 10.0
    set margin [expr {$spare_reach - $tile}]
    set regions [spare_regions]
    set dense {}
    set empty $spare_keepout_regions
    foreach {name figures} [region_densities] {
        if {[lindex $figures 0] >= $spare_dense_density} { lappend dense $name }
        if {[lindex $figures 0] >= $spare_empty_density} { lappend empty $name }
    }

    set tiles {}
    foreach span [row_spans] {
        lassign $span x0 y0 x1 y1
        set ty [expr {int(floor(0.5 * ($y0 + $y1) / $tile))}]
        for {set tx [expr {int(floor($x0 / $tile))}]} {$tx * $tile < $x1} {incr tx} {
            dict set tiles $tx,$ty [list [expr {($tx + 0.5) * $tile}] [expr {($ty + 0.5) * $tile}]]
        }
    }

    # Candidate points on a 30 um pitch among the tiles, each with the tiles
    # that it reaches
    # Tiles that no such point reaches, in the strips say, are candidates too.
    set steps [expr {int(floor($margin / $tile))}]
    set candidates {}
    set reaches {}
    set readers {}
    set keys [lmap key [dict keys $tiles] {
        lassign [split $key ,] tx ty
        expr {$tx % 3 || $ty % 3 ? [continue] : $key}
    }]
    foreach pass {pitch rest} {
        foreach key $keys {
            lassign [split $key ,] tx ty
            lassign [dict get $tiles $key] cx cy
            set candidate [llength $candidates]
            lappend candidates [list $cx $cy [expr {[region_of $cx $cy $regions] in $dense}]]
            set reached {}
            for {set dx -$steps} {$dx <= $steps} {incr dx} {
                set rest [expr {$steps - abs($dx)}]
                for {set dy -$rest} {$dy <= $rest} {incr dy} {
                    set other [expr {$tx + $dx}],[expr {$ty + $dy}]
                    if {[dict exists $tiles $other]} {
                        lappend reached $other
                        dict lappend readers $other $candidate
                    }
                }
            }
            lappend reaches $reached
        }
        set keys [lmap key [dict keys $tiles] { expr {[dict exists $readers $key] ? [continue] : $key} }]
    }
    set counts [lmap reached $reaches { llength $reached }]

    set registers {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop [$inst getMaster]]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend registers [list [expr {0.5 * ($x0 + $x1)}] [expr {0.5 * ($y0 + $y1)}] [clock_root_net $inst]]
    }

    # The soft blockages over the channel mouths hold no cluster either,
    # since global routing overflowed at the read hub with two clusters in
    # its mouth (run r79). Those over the edge strips do, as nothing else
    # reaches the middle of a strip.
    set obstacles [placement_obstacles]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [box_um [$blockage getBBox]]
        lassign $box x0 y0 x1 y1
        if {![string match *strip* [region_of [expr {0.5 * ($x0 + $x1)}] [expr {0.5 * ($y0 + $y1)}] $regions]]} {
            lappend obstacles $box
        }
    }
    foreach name $spare_keepout_regions {
        if {![dict exists $regions $name]} continue
        lassign [dict get $regions $name] x0 y0 x1 y1
        lappend obstacles [list [expr {$x0 - $spare_keepout_side}] [expr {$y0 - $spare_keepout_mouth}] \
                                [expr {$x1 + $spare_keepout_side}] [expr {$y1 + $spare_keepout_mouth}]]
    }
    foreach name $empty {
        if {$name ni $spare_keepout_regions} { lappend obstacles [dict get $regions $name] }
    }
    set clusters {}
    set open {}
    dict for {key centre} $tiles {
        if {[region_of {*}$centre $regions] ni $empty} { dict set open $key $centre }
    }

    # Grid pass. The open tile farthest west (then south) is reached by the
    # candidate that reaches it and most other open tiles, which sweeps each
    # band at close to the widest pitch.
    set sweep [lmap entry [lsort -real -index 1 [lsort -real -index 2 [lmap key [dict keys $tiles] {
        concat $key [dict get $tiles $key] }]]] { lindex $entry 0 }]
    set next 0
    set failed {}
    while {[dict size $open]} {
        while {![dict exists $open [lindex $sweep $next]]} { incr next }
        set target [lindex $sweep $next]
        set best -1
        foreach round {0 1} {
            set best_count 0
            foreach k [dict get $readers $target] {
                if {[dict exists $failed $k]} continue
                set count [lindex $counts $k]
                if {[lindex $candidates $k 2] != $round || $count <= $best_count} continue
                set best_count $count
                set best $k
            }
            if {$best >= 0} break
        }
        if {$best < 0} {
            error "spares: no cluster fits within reach of the row tile at [dict get $tiles $target]"
        }
        lassign [lindex $candidates $best] cx cy
        set shape full
        set box [place_cluster [llength $clusters] [list $cx $cy] obstacles]
        if {![llength $box]} {
            set shape gates
            set box [place_cluster [llength $clusters] [list $cx $cy] obstacles gates]
        }
        if {![llength $box]} {
            dict set failed $best 1
            continue
        }
        lappend clusters [list $box grid $shape]
        lassign $box x0 y0 x1 y1
        set reach_steps [expr {$steps + 3}]
        for {set tx [expr {int(floor($x0 / $tile)) - $reach_steps}]} {$tx <= int(floor($x1 / $tile)) + $reach_steps} {incr tx} {
            for {set ty [expr {int(floor($y0 / $tile)) - $reach_steps}]} {$ty <= int(floor($y1 / $tile)) + $reach_steps} {incr ty} {
                set key $tx,$ty
                if {![dict exists $open $key]} continue
                lassign [dict get $open $key] px py
                if {[box_distance $px $py $box] > $margin} continue
                dict unset open $key
                if {![dict exists $readers $key]} continue
                foreach reader [dict get $readers $key] { lset counts $reader [expr {[lindex $counts $reader] - 1}] }
            }
        }
    }
    set grid_count [llength $clusters]
    if {$grid_count > $spare_clusters} {
        error "spares: the grid pass took $grid_count clusters, more than the $spare_clusters set"
    }

    # Area pass, by largest remainder of each region's share of the cell area
    set areas {}
    set total 0.0
    foreach {name figures} [region_densities] {
        if {$name in $dense || $name in $empty} continue
        dict set areas $name [lindex $figures 1]
        set total [expr {$total + [lindex $figures 1]}]
    }
    set placed_in {}
    foreach cluster $clusters {
        lassign [lindex $cluster 0] x0 y0 x1 y1
        dict incr placed_in [region_of [expr {0.5 * ($x0 + $x1)}] [expr {0.5 * ($y0 + $y1)}] $regions]
    }
    set shares {}
    dict for {name area} $areas {
        set have [expr {[dict exists $placed_in $name] ? [dict get $placed_in $name] : 0}]
        lappend shares [list $name [expr {$spare_clusters * $area / $total - $have}]]
    }
    set remaining [expr {$spare_clusters - $grid_count}]
    set quota {}
    set base 0
    foreach share $shares {
        lassign $share name want
        set whole [expr {max(0, int(floor($want)))}]
        dict set quota $name $whole
        incr base $whole
    }
    foreach share [lsort -real -decreasing -index 1 [lmap share $shares {
            list [lindex $share 0] [expr {[lindex $share 1] - floor([lindex $share 1])}] }]] {
        if {$base >= $remaining} break
        dict incr quota [lindex $share 0]
        incr base
    }
    while {$base > $remaining} {
        set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $quota] 0]
        dict incr quota $largest -1
        incr base -1
    }

    # Each cluster of a region goes to the cell farthest from every cluster
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set cx [expr {0.5 * ($x0 + $x1)}]
        set cy [expr {0.5 * ($y0 + $y1)}]
        set region [region_of $cx $cy $regions]
        if {[dict exists $quota $region] && [dict get $quota $region]} {
            dict lappend cells $region [list $cx $cy]
        }
    }
    dict for {region count} $quota {
        if {!$count} continue
        set points [lrange [dict get $cells $region] 0 end]
        set sampled {}
        for {set k 0} {$k < [llength $points]} {incr k 25} { lappend sampled [lindex $points $k] }
        for {set n 0} {$n < $count} {incr n} {
            set far {}
            set far_distance -1.0
            foreach point $sampled {
                lassign $point px py
                set nearest 1e9
                foreach cluster $clusters {
                    set nearest [expr {min($nearest, [box_distance $px $py [lindex $cluster 0]])}]
                }
                if {$nearest > $far_distance} { set far_distance $nearest; set far $point }
            }
            set box [place_cluster [llength $clusters] $far obstacles]
            if {![llength $box]} { error "spares: no room for a cluster near $far in $region" }
            lappend clusters [list $box area full]
        }
    }

    # Clocks and ties
    set index 0
    set reg_clk_net [[$block findBTerm reg_clk] getNet]
    set clocks {}
    foreach cluster $clusters {
        lassign $cluster box pass shape
        lassign $box x0 y0 x1 y1
        if {$shape ne "full"} { lappend clocks ""; continue }
        lappend clocks [area_clock [expr {0.5 * ($x0 + $x1)}] [expr {0.5 * ($y0 + $y1)}] $registers]
    }
    # The cluster nearest to the register port's reg_clk registers takes
    # reg_clk if no vote gave it.
    if {$reg_clk_net ni $clocks} {
        set sum_x 0.0; set sum_y 0.0; set count 0
        foreach entry $registers {
            lassign $entry rx ry net
            if {$net ne $reg_clk_net} continue
            set sum_x [expr {$sum_x + $rx}]; set sum_y [expr {$sum_y + $ry}]; incr count
        }
        set mx [expr {$sum_x / $count}]; set my [expr {$sum_y / $count}]
        set nearest_index 0
        set nearest 1e9
        foreach cluster $clusters k [lsearch -all [lrepeat [llength $clusters] x] x] {
            if {[lindex $cluster 2] ne "full"} continue
            set distance [box_distance $mx $my [lindex $cluster 0]]
            if {$distance < $nearest} { set nearest $distance; set nearest_index $k }
        }
        lset clocks $nearest_index $reg_clk_net
    }
    foreach cluster $clusters clock $clocks {
        connect_cluster $index $clock
        incr index
    }
    global_connect

    set out [open $report w]
    puts $out [format "%-8s %-5s %-6s %9s %9s %-14s %s" cluster pass cells x_um y_um region clock]
    foreach cluster $clusters clock $clocks k [lsearch -all [lrepeat [llength $clusters] x] x] {
        lassign $cluster box pass shape
        lassign $box x0 y0 x1 y1
        set cx [expr {0.5 * ($x0 + $x1)}]
        set cy [expr {0.5 * ($y0 + $y1)}]
        puts $out [format "%-8s %-5s %-6s %9.2f %9.2f %-14s %s" [format spare_%02d $k] $pass $shape $cx $cy \
            [region_of $cx $cy $regions] [expr {$clock eq "" ? "-" : [$clock getName]}]]
    }
    puts $out "grid pass $grid_count clusters, area pass [expr {[llength $clusters] - $grid_count}], dense regions: [join $dense {, }]"
    puts $out "no cluster in: [join $empty {, }]"
    close $out
    puts "spares: [llength $clusters] clusters ($grid_count by the grid pass), dense regions: [join $dense {, }]"
    return $clusters
}

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Largest distance from any standard cell, and from any point of a free row
# span (sampled every 5 um), to the nearest cluster.
proc spare_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> index]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {![dict exists $boxes $index]} { dict set boxes $index [list $x0 $y0 $x1 $y1]; continue }
        lassign [dict get $boxes $index] bx0 by0 bx1 by1
        dict set boxes $index [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
    if {![dict size $boxes]} { error "no spare clusters in the layout" }
    dict values $boxes
}

proc nearest_spare {x y boxes} {
    set nearest 1e9
    foreach box $boxes { set nearest [expr {min($nearest, [box_distance $x $y $box])}] }
    return $nearest
}

proc report_spare_reach {file} {
    global spare_reach build_dir
    set regions [spare_regions]
    set in [open $build_dir/global_place/spares.txt]
    set text [read $in]
    close $in
    if {![regexp {\nno cluster in: ([^\n]*)} $text -> names]} { error "the spare report of global placement lists no empty regions" }
    set empty [split [string map {" " ""} $names] ,]
    set boxes [spare_boxes]
    set worst_cell 0.0
    set worst_name ""
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
        if {[regexp {__(fill|tap|decap)} [$master getName]]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        foreach {px py} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
            set distance [nearest_spare $px $py $boxes]
            if {$distance > $worst_cell} { set worst_cell $distance; set worst_name [$inst getName] }
        }
    }
    set worst_row 0.0
    set worst_point {}
    set kept {}
    foreach span [row_spans] {
        lassign $span x0 y0 x1 y1
        for {set x $x0} {$x <= $x1} {set x [expr {$x + 5.0}]} {
            foreach y [list $y0 $y1] {
                set distance [nearest_spare $x $y $boxes]
                set region [region_of $x [expr {0.5 * ($y0 + $y1)}] $regions]
                if {$region in $empty} {
                    if {![dict exists $kept $region] || $distance > [dict get $kept $region]} { dict set kept $region $distance }
                } elseif {$distance > $worst_row} {
                    set worst_row $distance
                    set worst_point [list $x $y]
                }
            }
        }
    }
    set out [open $file w]
    puts $out [format "clusters %d" [llength $boxes]]
    puts $out [format "largest distance from a standard cell %.1f um (%s)" $worst_cell $worst_name]
    puts $out [format "largest distance from a free row point %.1f um at %s" $worst_row $worst_point]
    puts $out [format "reach %.0f um %s" $spare_reach [expr {$worst_row <= $spare_reach ? "met" : "missed"}]]
    dict for {region distance} $kept {
        puts $out [format "largest distance from a free row point in %s, which holds no cluster, %.1f um" $region $distance]
    }
    close $out
    puts [format "spares: %d clusters, a standard cell at most %.1f um and a row point at most %.1f um from one" \
        [llength $boxes] $worst_cell $worst_row]
    if {$worst_row > $spare_reach} { error "spares: a row point lies [format %.1f $worst_row] um from the nearest cluster" }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Chain and position of every spare register, traced from each scan input
proc report_spare_chains {file} {
    set block [ord::get_db_block]
    set out [open $file w]
    puts $out [format "%-16s %5s %8s" register chain position]
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set position 0
        set last "scan_out\[$index\]"
        while {$net ne "NULL" && $last ni [lmap bterm [$net getBTerms] { $bterm getName }]} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst]; break }
            }
            if {$next eq ""} { error "chain $index breaks after $position registers" }
            if {[string match spare_* [$next getName]]} {
                puts $out [format "%-16s %5d %8d" [$next getName] $index $position]
            }
            set net [output_net $next]
            incr position
        }
    }
    close $out
}
