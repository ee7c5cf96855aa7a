# ==============================================================================
# clock_tree.tcl  root gates, clock trees and repair at two corners
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/clock_groups.tcl
source $flow_dir/macro_pins.tcl
source $flow_dir/clock_trunk.tcl

load_stage place $timing_corners
read_constraints $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock met3-met4
pad_npc_cells

set dir [stage_dir clock_tree]

set hold_margin     0.150

# ------------------------------------------------------------------------------
# Loads of the root gates and of the free clock
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

set root_gates [root_gates]
set gated_loads {}
set gate_pins {}
foreach gate $root_gates {
    set inst [$block findInst [get_full_name $gate]]
    regexp {u_gate_([a-z]+)} [$inst getName] -> group
    if {[string match {g_lane\[*} [$inst getName]]} {
        regexp {^g_lane\[([0-9]+)\]} [$inst getName] -> lane
        append group $lane
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    dict set gated_loads $group [list $inst $loads]
    lappend gate_pins [$inst findITerm CLK]
}
set free_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || $iterm in $gate_pins} continue
    lappend free_loads $iterm
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# A clkinv_16 driving 360 um of met3 or met4 takes about 0.15 to 0.2 ns at
# the slow corner, and a clkbuf_16 about 0.45 ns (run r55), so the trunk and
# branches are runs of inverters. A group is split into taps of up to 2,500
# loads spanning at most 700 um, and into four taps at most, since six taps
# a group crowded the channel between the first two macro rows with branch
# wires and left a read path 0.54 ns short after routing (run r55).
set stage_length 360.0
set tap_loads    2500
set tap_span     700.0

# The distribution point is the spine at the read hub, between the second
# and third macro rows, in the middle of the macro field.
lassign [dict get [plan_regions] spine2] spine_x0 - spine_x1
lassign [dict get [plan_regions] channel2] - hub_y0 - hub_y1
set hub_x [expr {0.5 * ($spine_x0 + $spine_x1)}]
set hub_y [expr {0.5 * ($hub_y0 + $hub_y1)}]

lassign [box_um [[lindex [$clock_port getBPins] 0] getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
lassign [core_box] core_x0 core_y0
set pin_y [expr {0.5 * ($pin_y0 + $pin_y1)}]

# The clock port is driven by a buf_2 in the constraints, so the cell beside
# the pin is a clkinv_4, whose input is a quarter of a clkinv_16's, and a
# clkinv_16 beside it drives the run. The root gates need the true clock, so
# the trunk has an even count of inverters.
set root_out [new_clock_cell clkinv_4 clock_root $clock_net [expr {$core_x0 + 2.0}] $pin_y]
set root_out [new_clock_cell clkinv_16 clock_root_drive $root_out [expr {$core_x0 + 4.0}] $pin_y]
set trunk_path [list [list [expr {$core_x0 + 4.0}] $pin_y] [list [expr {$core_x0 + 4.0}] $hub_y] [list $hub_x $hub_y]]
set hub_net [inverter_run clock_trunk $root_out $trunk_path $stage_length even]
set run_nets [list $root_out]
foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]]} { lappend run_nets $net }
}

# ------------------------------------------------------------------------------
# Root gates and branches
# ------------------------------------------------------------------------------

# Every tap of a gated group has a root gate of its own at the distribution
# point, with the group's enable, driving one clkinv_16 beside it, so that
# the whole branch stops in idle. Free taps start from a clkbuf_16 there,
# which loads the distribution point less.
proc branch {name head_in tap head_cell} {
    global hub_x hub_y stage_length run_nets
    lassign $tap tap_x tap_y loads
    set head_out [new_clock_cell $head_cell ${name}_head $head_in [expr {$hub_x + 3.0}] $hub_y]
    lappend run_nets $head_out
    set path [channel_path [list $hub_x $hub_y] [list $tap_x $tap_y]]
    set parity [expr {$head_cell eq "clkinv_16" ? "odd" : "even"}]
    set tap_net [inverter_run $name $head_out $path $stage_length $parity]
    foreach net [[ord::get_db_block] getNets] {
        if {[string match ${name}_inv* [$net getName]] && $net ne $tap_net} { lappend run_nets $net }
    }
    move_loads $loads $tap_net
    return $tap_net
}

set tap_nets {}
set tap_table {}
dict for {group entry} $gated_loads {
    lassign $entry gate loads
    set enable [[$gate findITerm GATE] getNet]
    set scan_enable [[$gate findITerm SCE] getNet]
    set index 0
    foreach tap [split_loads $loads $tap_loads $tap_span] {
        set name clock_${group}_tap$index
        if {$index == 0} {
            set gate_inst $gate
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $hub_net
        } else {
            set gate_inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap$index"]
            [$gate_inst findITerm CLK] connect $hub_net
            [$gate_inst findITerm GATE] connect $enable
            [$gate_inst findITerm SCE] connect $scan_enable
            [$gate_inst findITerm GCLK] connect [new_clock_net ${name}_gate]
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        $gate_inst setLocation [expr {round(($hub_x - 6.0) * $dbu)}] [expr {round($hub_y * $dbu)}]
        $gate_inst setPlacementStatus PLACED
        set gate_net [[$gate_inst findITerm GCLK] getNet]
        lappend tap_nets [branch $name $gate_net $tap clkinv_16]
        lappend tap_table [list $name [$gate_inst getName] [llength [lindex $tap 2]] [lindex $tap 0] [lindex $tap 1]]
        incr index
    }
}
set index 0
foreach tap [split_loads $free_loads $tap_loads $tap_span] {
    set name clock_free_tap$index
    lappend tap_nets [branch $name $hub_net $tap clkbuf_16]
    lappend tap_table [list $name - [llength [lindex $tap 2]] [lindex $tap 0] [lindex $tap 1]]
    incr index
}

set out [open $dir/taps.txt w]
puts $out [format "%-24s %-40s %6s %9s %9s" tap root_gate loads x_um y_um]
foreach row $tap_table { puts $out [format "%-24s %-40s %6d %9.1f %9.1f" {*}$row] }
close $out

# Trunk and branch wires get double width and spacing on met3 and met4.
create_ndr -name clock_trunk_rule -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $run_nets { assign_ndr -ndr clock_trunk_rule -net [$net getName] }

set trunk_cells {}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
        lappend trunk_cells [$inst getName]
    }
}
set_dont_touch [get_cells $trunk_cells]
detailed_placement

# ------------------------------------------------------------------------------
# Local trees
# ------------------------------------------------------------------------------

# The tree builder builds only below the taps and at reg_clk. Inverters at
# the root and inside the trees took 0.3 to 0.5 ns off each local tree at the
# slow corner against clkbuf_16 roots (run r55).
estimate_parasitics -placement
set tree_nets [list [[$block findBTerm reg_clk] getNet]]
foreach net $tap_nets { lappend tree_nets $net }
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf sky130_fd_sc_hd__clkinv_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 \
               sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} \
    -max_skew 0.300 -tree_buf sky130_fd_sc_hd__clkinv_16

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
# Balance
# ------------------------------------------------------------------------------

foreach line [tree_parts slow] { puts "unbalanced $line" }
balance_taps [lmap row $tap_table {lindex $row 0}] slow
detailed_placement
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
set out [open $dir/insertion_parts.txt w]
foreach corner [dict keys $timing_corners] {
    puts $out "corner $corner"
    foreach line [tree_parts $corner] { puts $out $line }
}
close $out

save_stage clock_tree
