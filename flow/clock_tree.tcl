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
    # Each lane is a group of its own where there are two.
    if {$::dual && [regexp {^g_lane\\?\[([0-9]+)} [$inst getName] -> lane]} { append group $lane }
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

# A group is split into taps of up to 2,500 loads spanning at most 700 um,
# and into four taps at most. Taps of a whole group took the transform's
# tree to 2.12 ns (run r69).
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
# clkinv_16 beside it drives the trunk. The root gates need the true clock,
# so the trunk has an even count of inverters. A clkinv_16 drives the whole
# trunk wire, about 760 um of double-width met3 and met4, to the gates at the
# distribution point: two more inverters on the way took 0.22 ns more (run
# r69), since the wire's own delay is small against a stage's.
set trunk_stage 900.0
set root_out [new_clock_cell clkinv_4 clock_root $clock_net [expr {$core_x0 + 2.0}] $pin_y]
set root_out [new_clock_cell clkinv_16 clock_root_drive $root_out [expr {$core_x0 + 4.0}] $pin_y]
set trunk_path [list [list [expr {$core_x0 + 4.0}] $pin_y] [list [expr {$core_x0 + 4.0}] $hub_y] [list $hub_x $hub_y]]
set hub_net [inverter_run clock_trunk $root_out $trunk_path $trunk_stage even]
set run_nets [list $root_out]
foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]]} { lappend run_nets $net }
}

# ------------------------------------------------------------------------------
# Root gates and heads
# ------------------------------------------------------------------------------

# Every tap starts at the distribution point with a root gate and a clkbuf_16
# head beside it, and the tree builder builds the branch and the local tree
# below the head as one tree. Runs of inverters built by the flow to each tap
# left 0.5 ns of branch and up to 0.3 ns of spread inside a tap that no later
# stage could balance (runs r55 and r68). The head does not invert, since the
# tree builder keeps the polarity of the net that it starts from, and its
# input is a fifth of a clkinv_16's, which takes 0.1 ns off the gate.
proc head {name head_in tap} {
    global hub_x hub_y
    lassign $tap tap_x tap_y loads
    set head_out [new_clock_cell clkbuf_16 ${name}_head $head_in [expr {$hub_x + 3.0}] $hub_y]
    move_loads $loads $head_out
    return $head_out
}

proc place_at_hub {inst dx} {
    global hub_x hub_y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setLocation [expr {round(($hub_x + $dx) * $dbu)}] [expr {round($hub_y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Every tap of a gated group has a root gate of its own, with the group's
# enable, so that the whole branch stops in idle.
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
        place_at_hub $gate_inst -6.0
        lappend tap_nets [head $name [[$gate_inst findITerm GCLK] getNet] $tap]
        lappend tap_table [list $name [$gate_inst getName] [llength [lindex $tap 2]] [lindex $tap 0] [lindex $tap 1]]
        incr index
    }
}

# The free registers form one tap. It starts from a copy of the root gate
# whose enable is tied high and whose scan enable is tied low, and the same
# head, so that it takes the gated taps' delay up to the tree at every corner
# without delay cells. Four free taps carried one to two delay cells each
# and drew 2.56 mW in idle (run r65); one tap balanced against the gated ones
# with its own tree alone (run r69).
set tie [odb::dbInst_create $block [clock_master conb_1] clock_free_tie]
place_at_hub $tie -12.0
set tie_hi [odb::dbNet_create $block clock_free_tie_hi]
set tie_lo [odb::dbNet_create $block clock_free_tie_lo]
[$tie findITerm HI] connect $tie_hi
[$tie findITerm LO] connect $tie_lo
set free_gate [odb::dbInst_create $block [[lindex [dict values $gated_loads] 0 0] getMaster] clock_free_tap0_gate]
[$free_gate findITerm CLK] connect $hub_net
[$free_gate findITerm GATE] connect $tie_hi
[$free_gate findITerm SCE] connect $tie_lo
[$free_gate findITerm GCLK] connect [new_clock_net clock_free_tap0_gate_out]
place_at_hub $free_gate -6.0
lassign [split_loads $free_loads [llength $free_loads] 1e9] free_tap
set free_net [head clock_free_tap0 [[$free_gate findITerm GCLK] getNet] $free_tap]
lappend tap_table [list clock_free_tap0 [$free_gate getName] [llength [lindex $free_tap 2]] [lindex $free_tap 0] [lindex $free_tap 1]]

set out [open $dir/taps.txt w]
puts $out [format "%-24s %-40s %6s %9s %9s" tap root_gate loads x_um y_um]
foreach row $tap_table { puts $out [format "%-24s %-40s %6d %9.1f %9.1f" {*}$row] }
close $out

# The trunk wires get double width and spacing on met3 and met4.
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

# The tree builder builds each tap's branch and local tree below its head,
# and the reg_clk tree. Inverters at the root and inside the trees took 0.3
# to 0.5 ns off each local tree at the slow corner against clkbuf_16 roots
# (run r55).
estimate_parasitics -placement
set tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 \
                sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set tree_nets [list [[$block findBTerm reg_clk] getNet]]
foreach net $tap_nets { lappend tree_nets $net }
# The gated trees leave the distribution point in twelve branches through
# the central channel, and with the tree builder's default non-default rule
# on their upper levels signal nets beside the read hub detoured up to 3 mm
# and missed their slew limit after the repair on routes (run r70). They take
# no such rule. The free tree keeps it.
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf sky130_fd_sc_hd__clkinv_16 \
    -buf_list $tree_cells -max_skew 0.300 -tree_buf sky130_fd_sc_hd__clkinv_16 -apply_ndr none

# The free tree runs in idle too, and its 646 registers lie spread over the
# whole block. Clusters of up to 40 registers within 200 um take fewer cells
# and less wire than the default ones: 1.73 against 2.08 mW on the tree
# stage's estimate, at 0.2 ns less delay (run r70). A second call of the tree
# builder keeps the trees of the first.
set built [llength [get_cells clkbuf_*]]
clock_tree_synthesis -clk_nets [list [$free_net getName]] -root_buf sky130_fd_sc_hd__clkinv_16 \
    -buf_list $tree_cells -max_skew 0.300 -tree_buf sky130_fd_sc_hd__clkinv_16 \
    -sink_clustering_size 40 -sink_clustering_max_diameter 200
if {[llength [get_cells clkbuf_*]] <= $built} { error "the free tree's call of the tree builder removed cells of the other trees" }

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
# reg_clk
# ------------------------------------------------------------------------------

# The reg_clk tree is left at its own delay. No check times it against clk
# with both latencies: in functional mode the two clocks are asynchronous and
# their crossings are bounded with the latency ignored, and in shift mode
# each clock port has a shift clock of its own, with the same bounds, and no
# scan chain crosses between the trees (chain 7 is reg_clk's alone). Delay
# cells that brought reg_clk to clk's mean date from a shift mode with one
# clock on both ports (run r08), and made a reg_clk register the latest clock
# pin of layout r65.

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup is repaired to a margin of 0.45 ns ahead of routing. Without it the
# repair on routes left the transform's twiddle multipliers at +0.40 ns, and
# with it the worst path ended at +0.81 ns (run r69).
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.450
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
