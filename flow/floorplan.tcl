# ==============================================================================
# floorplan.tcl  outline, macros, keep-outs, taps, pins and scan cells
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl

read_views
read_verilog $::env(NETLIST)
link_design $top
read_constraints $func_sdc

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set site_width  0.46
set row_height  2.72
set met1_pitch  0.34

# The core is cut down to whole sites and rows, so that neither side exceeds
# the frozen outline. Its origin goes up to the next site in x and the next
# met1 track in y, not the next row, so that cell pins stay on the tracks
# and the die keeps within its area goal.
set core_x0 [format %.3f [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]]
set core_y0 [format %.3f [expr {ceil($core_margin / $met1_pitch - 1e-9) * $met1_pitch}]]
set core_x1 [format %.3f [expr {$core_x0 + floor($core_width / $site_width + 1e-9) * $site_width}]]
set core_y1 [format %.3f [expr {$core_y0 + floor($core_height / $row_height + 1e-9) * $row_height}]]
set die_x1  [format %.3f [expr {$core_x1 + $core_x0}]]
set die_y1  [format %.3f [expr {$core_y1 + $core_y0}]]
puts "outline: core ($core_x0 $core_y0) ($core_x1 $core_y1), die $die_x1 x $die_y1"

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# initialize_floorplan moves the core's origin up to a whole row, 10.88 um,
# which puts the die over its area goal, so the core and its rows are made
# again from the planned origin on the met1 track.
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
$block setCoreArea [odb::new_Rect [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
set site  [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] { odb::dbRow_destroy $row }
set row_count  [expr {round(($core_y1 - $core_y0) / $row_height)}]
set site_count [expr {round(($core_x1 - $core_x0) / $site_width)}]
for {set index 0} {$index < $row_count} {incr index} {
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block ROW_$index $site [expr {round($core_x0 * $dbu)}] \
        [expr {round(($core_y0 + $index * $row_height) * $dbu)}] $orient HORIZONTAL \
        $site_count [expr {round($site_width * $dbu)}]
}

source $platform_dir/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock met3-met4

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc on_grid {value step {direction nearest}} {
    set count [expr {$value / $step}]
    switch $direction {
        up      { set count [expr {ceil($count - 1e-9)}] }
        down    { set count [expr {floor($count + 1e-9)}] }
        default { set count [expr {round($count)}] }
    }
    return [format %.3f [expr {$count * $step}]]
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_fixed {inst x y orient} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Rows are stacked from the south with the planned channels. Each top edge is
# moved to the nearest point 0.8 um above a multiple of 6.9 um, where SRAM
# columns were seen to route, which shifts a channel by at most 3.45 um.
set row_bottom [expr {$core_y0 + [lindex $row_channels 0]}]
set row_index 0
foreach row $macro_rows {
    set members {}
    set row_top $row_bottom
    foreach entry $row {
        lassign $entry pattern side orient presence
        set inst [find_macro $pattern $presence]
        if {$inst eq "NULL"} {
            puts "macro $pattern is not in this design, its place stays free"
            continue
        }
        lassign [master_size $inst] width height
        set row_top [expr {max($row_top, $row_bottom + $height)}]
        if {[string match *east $side]} {
            set east_x [on_grid [expr {$core_x1 - $edge_strip - $width}] $site_width down]
        }
        lappend members [list $inst $side $orient $width $height]
    }
    set row_top [expr {[on_grid [expr {$row_top - $macro_top_offset}] $macro_grid] + $macro_top_offset}]

    foreach member $members {
        lassign $member inst side orient width height
        switch $side {
            west      { set x [on_grid [expr {$core_x0 + $edge_strip}] $site_width up] }
            row1_west { set x [on_grid [expr {$east_x - $row1_gap - $width}] $site_width down] }
            default   { set x $east_x }
        }
        set y [format %.3f [expr {$row_top - $height}]]
        place_fixed $inst $x $y $orient
        puts [format "macro %-40s %-5s x %9.3f y %9.3f" [$inst getName] $orient $x $y]
    }

    incr row_index
    set row_bottom [expr {$row_top + [lindex $row_channels $row_index]}]
}

check_macros

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

foreach inst [macro_insts] {
    foreach box [keepout_boxes $inst] {
        lassign [clip_to_core $box] x0 y0 x1 y1
        odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
}

# Soft blockages keep the placer out of the mouths where the channels between
# bank and surface rows meet the central channel, since global routing
# overflowed there when logic filled them. On the 45% outline the mouth of
# the channel between rows 3 and 4 overflowed 5 um west of the central
# channel (run r57), so each blockage reaches 20 um into the channel on both
# sides. The rest of each channel stays open to logic.
set mouth_reach 20.0
set regions [plan_regions]
foreach channel $mouth_channels {
    lassign [dict get $regions $channel] x0 y0 x1 y1
    lassign [dict get $regions spine2] spine_x0 - spine_x1
    set blockage [odb::dbBlockage_create $block [expr {round(($spine_x0 - $mouth_reach) * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($spine_x1 + $mouth_reach) * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# The edge strips beside the bank and surface rows carry the wires between
# the read hub, the lane band and the transform band past the macros. Logic
# placed in them detoured those wires (run r31: a 26-pin net within 150 um
# routed over 2,741 um in the east strip beside the east surface macro), so
# soft blockages keep the placer out of them as well.
foreach strip $blocked_strips {
    lassign [dict get $regions $strip] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $keepout -halo_width_y $keepout

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

foreach group $pin_groups {
    lassign $group edge span patterns
    lassign [pin_span $edge $span] from to
    set names [port_names $patterns]
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 0.92

# ------------------------------------------------------------------------------
# Scan cells
# ------------------------------------------------------------------------------

swap_scan_flops
connect_scan_enables

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VPWR -pin_pattern {^VPWR$|^VPB$|^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^VGND$|^VNB$|^vssd1$} -ground
global_connect
check_supply_pins

save_stage floorplan
