# ==============================================================================
# clock_tree.tcl  root gates, clock trees and repair at two corners
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/clock_groups.tcl
source $flow_dir/macro_pins.tcl

load_stage place $timing_corners
read_constraints $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock met3-met4
pad_npc_cells

set dir [stage_dir clock_tree]

set hold_margin     0.150

# ------------------------------------------------------------------------------
# Gate placement
# ------------------------------------------------------------------------------

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
    }
    set count [llength $iterms]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# A centroid that falls on a macro or its keep-out moves to the nearest edge
# of that area, since the gate must stand in a row.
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
    list $x $y
}

# ------------------------------------------------------------------------------
# Root gates
# ------------------------------------------------------------------------------

set root_gates [root_gates]

set block [ord::get_db_block]
set out [open $dir/root_gates.txt w]
puts $out [format "%-36s %6s %9s %9s" gate sinks x_um y_um]
foreach gate $root_gates {
    set name [get_full_name $gate]
    set inst [$block findInst $name]
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} { error "root gate $name drives no register" }
    lassign [clear_of_macros {*}[centroid $sinks]] x y
    place_inst -name $name -location [list $x $y] -status PLACED
    puts $out [format "%-36s %6d %9.1f %9.1f" $name [llength $sinks] $x $y]
}
close $out
detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The tree takes buffers and inverters from the library. With inverter stages
# the slow-corner insertion delay came out about 0.6 ns shorter than with
# clkbuf cells alone. Options of the router's own tree builder come from the
# tool settings in CTS_ARGS.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
set_dont_touch $root_gates
estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 {*}$cts_args

# The clock port is driven by a buf_2 in the constraints, so the root buffer
# is moved beside the pin and drives the long wire itself.
set clock_port [$block findBTerm clk]
lassign [box_um [[lindex [$clock_port getBPins] 0] getBBox]] pin_x0 pin_y0
lassign [core_box] core_x0 core_y0
foreach iterm [[$clock_port getNet] getITerms] {
    place_inst -name [[$iterm getInst] getName] -location [list [expr {$core_x0 + 2.0}] $pin_y0] -status PLACED
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder gives each SRAM clock pin a small inverter of its own, some
# of them 100 to 275 um away, and such pins came out at up to 175 ps of slew at
# the typical corner. A driver of one such pin is moved beside it, a shared one
# is copied beside each far pin, and a driver under 8x is raised to one.
set far_pin 60.0
foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
        if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { error "no driver on the clock pin [sink_name $iterm]" }
        lassign [$iterm getAvgXY] found px py
        lassign [$driver getLocation] dx dy
        set location [beside_pin $inst $iterm]
        if {abs([um $px] - [um $dx]) + abs([um $py] - [um $dy]) > $far_pin} {
            if {[llength [$net getITerms]] == 2} {
                place_inst -name [$driver getName] -location $location -status PLACED
            } else {
                set driver [clone_driver $driver $iterm]
                place_inst -name [$driver getName] -location $location -status PLACED
            }
        }
        regexp {_([0-9]+)$} [[$driver getMaster] getName] -> drive
        if {$drive < 8} {
            set strong [expr {[string match *inv* [[$driver getMaster] getName]] ? "clkinv_8" : "clkbuf_8"}]
            $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$strong]
        }
    }
}
detailed_placement

# The port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again against the built tree.
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# reg_clk delay
# ------------------------------------------------------------------------------

# In scan shift one tester clock drives both clock ports, and the register
# port paths between the domains are timed on it. Delay cells at the reg_clk
# port bring the small reg_clk tree to the mean arrival of the clk tree.
set register_port [$block findBTerm reg_clk]
lassign [box_um [[lindex [$register_port getBPins] 0] getBBox]] pin_x0 pin_y0
set clk_sinks [concat {*}[dict values [clock_groups]]]
set reg_clk_sinks [clock_sinks [$register_port getNet]]
set clk_mean [mean_register_arrival clk slow $clk_sinks]
set reg_clk_mean [mean_register_arrival reg_clk slow $reg_clk_sinks]
# Long delay cells take the bulk, and clkbuf_2 cells of about 0.2 ns the rest,
# so that reg_clk ends within 0.1 ns of clk without passing it.
set delay_cells 0
while {$clk_mean - $reg_clk_mean > 0.1} {
    if {$delay_cells >= 40} { error "reg_clk stays [expr {$clk_mean - $reg_clk_mean}] ns ahead of clk" }
    set cell [expr {$clk_mean - $reg_clk_mean > 0.9 ? "clkdlybuf4s50_1" : "clkbuf_2"}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -net [get_nets -of_objects [get_ports reg_clk]] \
        -location [list $pin_x0 [expr {$core_y0 + 3.0 * $delay_cells}]] \
        -buffer_name reg_clk_delay -net_name reg_clk_delay
    incr delay_cells
    estimate_parasitics -placement
    set reg_clk_mean [mean_register_arrival reg_clk slow $reg_clk_sinks]
}
detailed_placement
puts [format "reg_clk: %d delay cells, mean arrival %.3f ns against %.3f ns of clk" $delay_cells $reg_clk_mean $clk_mean]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew                                                 > $dir/skew.txt
report_clock_latency                                             >> $dir/skew.txt
report_worst_slack -max -digits 3                                 > $dir/worst_slack.txt
report_worst_slack -min -digits 3                                >> $dir/worst_slack.txt
report_tns -digits 3                                             >> $dir/worst_slack.txt
foreach corner [dict keys $timing_corners] {
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3 >> $dir/worst_slack.txt
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $dir/paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt

save_stage clock_tree
