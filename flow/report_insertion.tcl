# ==============================================================================
# report_insertion.tcl  clock insertion delay, group balance and port skew
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/clock_groups.tcl
source $flow_dir/clock_trunk.tcl

set stage   [expr {[info exists ::env(INSERTION_STAGE)] ? $::env(INSERTION_STAGE) : "clock_tree"}]
set report  [expr {[info exists ::env(INSERTION_REPORT)] ? $::env(INSERTION_REPORT) : "$build_dir/$stage/insertion.txt"}]

# Limits of the specification. A test run may lower one through the
# environment to see the check fail.
set insertion_limit  [expr {[info exists ::env(INSERTION_LIMIT_NS)] ? $::env(INSERTION_LIMIT_NS) : 3.5}]
# The plan's aim after routing (specification, section 9), which the report
# states and which does not fail the check.
set insertion_aim    3.2
set balance_limit    [expr {[info exists ::env(BALANCE_LIMIT_NS)] ? $::env(BALANCE_LIMIT_NS) : 0.300}]
set port_skew_limit  [expr {[info exists ::env(PORT_SKEW_LIMIT_NS)] ? $::env(PORT_SKEW_LIMIT_NS) : 0.300}]

set slow_corner slow

file delete $report
set stage_db $build_dir/$stage/[expr {$stage eq "final" ? $top : $stage}].odb
if {![file readable $stage_db]} { error "no database $stage_db" }

read_views $timing_corners
read_db $stage_db
set_wire_values
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
if {$stage in {clock_tree shift_hold}} {
    estimate_parasitics -placement
} elseif {$stage eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    set spef $build_dir/$stage/$top.spef
    if {![file readable $spef]} { error "no parasitics $spef" }
    foreach corner [dict keys $timing_corners] {
        read_spef -corner $corner $spef
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set groups [clock_groups]
set block [ord::get_db_block]
set reg_clk_sinks [clock_sinks [[$block findBTerm reg_clk] getNet]]
if {![llength $reg_clk_sinks]} { error "reg_clk reaches no register" }

set faults {}
set lines {}

# ------------------------------------------------------------------------------
# Insertion delay at the slow corner
# ------------------------------------------------------------------------------

# The late arrival, with its derate, is held to the limit.
set worst_late 0.0
set worst_pin ""
set count 0
foreach {clock sink_lists} [list clk [dict values $groups] reg_clk [list $reg_clk_sinks]] {
    foreach sinks $sink_lists {
        foreach iterm $sinks {
            set name [sink_name $iterm]
            lassign [rising_arrival $clock $slow_corner $name] early late
            set arrival($clock,$name) [expr {($early + $late) / 2}]
            set late_arrival($clock,$name) $late
            if {$late > $worst_late} {
                set worst_late $late
                set worst_pin [plain_name $name]
            }
            incr count
        }
    }
}
lappend lines [format "insertion  %-8s %6d pins  latest %.3f ns (late, %s)  limit %.3f" \
    $slow_corner $count $worst_late $worst_pin $insertion_limit]
lappend lines [format "aim        %-8s latest %.3f ns against the aim of %.3f: %s" \
    $slow_corner $worst_late $insertion_aim [expr {$worst_late <= $insertion_aim ? "met" : "missed"}]]
if {$worst_late > $insertion_limit} {
    lappend faults [format "insertion delay %.3f ns at %s over %.3f ns" $worst_late $worst_pin $insertion_limit]
}

# ------------------------------------------------------------------------------
# Group balance
# ------------------------------------------------------------------------------

# Mean arrival of each group, midway between early and late as for the port
# budgets, and its latest late arrival, at the slow corner.
set means {}
dict for {group sinks} $groups {
    set sum 0.0
    set latest 0.0
    foreach iterm $sinks {
        set value $arrival(clk,[sink_name $iterm])
        set sum [expr {$sum + $value}]
        set latest [expr {max($latest, $late_arrival(clk,[sink_name $iterm]))}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    dict set means $group $mean
    lappend lines [format "group      %-8s %6d pins  mean %.3f ns  latest %.3f ns" $group [llength $sinks] $mean $latest]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
lappend lines [format "balance    %-8s spread of group means %.3f ns  limit %.3f" $slow_corner $spread $balance_limit]
if {$spread > $balance_limit} {
    lappend faults [format "group means spread %.3f ns over %.3f ns" $spread $balance_limit]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers that a data port reaches or that reach a port, against the mean of
# their clock at each corner. Scan inputs are left out because case analysis
# holds the scan multiplexers in functional mode.
set quiet_inputs {clk reg_clk rst_n reg_rst_n scan_en scan_mode scan_in*}
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set quiet 0
    foreach pattern $quiet_inputs { if {[string match $pattern $name]} { set quiet 1 } }
    if {!$quiet} { lappend inputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] [get_fanin -to [all_outputs] -startpoints_only -trace_arcs enabled]] {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    dict set port_registers [get_full_name $cell] 1
}
if {![dict size $port_registers]} { error "no register on a port path" }

foreach corner [dict keys $timing_corners] {
    foreach clock {clk reg_clk} {
        set sinks [expr {$clock eq "clk" ? [concat {*}[dict values $groups]] : $reg_clk_sinks}]
        set sum 0.0
        set count 0
        set ports {}
        set latest 0.0
        foreach iterm $sinks {
            set inst [$iterm getInst]
            set name [sink_name $iterm]
            lassign [rising_arrival $clock $corner $name] early late
            set latest [expr {max($latest, $late)}]
            if {[[$inst getMaster] isBlock]} continue
            set value [expr {($early + $late) / 2}]
            set sum [expr {$sum + $value}]
            incr count
            if {[dict exists $port_registers [plain_name [$inst getName]]]} { dict set ports $name $value }
        }
        set mean [expr {$sum / $count}]
        lappend lines [format "arrival    %-8s %-8s latest %.3f ns  mean %.3f ns" $corner $clock $latest $mean]
        set worst 0.0
        set worst_pin ""
        dict for {name value} $ports {
            if {abs($value - $mean) > $worst} {
                set worst [expr {abs($value - $mean)}]
                set worst_pin [plain_name $name]
            }
        }
        lappend lines [format "ports      %-8s %-8s %4d registers  mean %.3f ns  furthest %.3f ns (%s)  limit %.3f" \
            $corner $clock [dict size $ports] $mean $worst $worst_pin $port_skew_limit]
        if {$worst > $port_skew_limit} {
            lappend faults [format "%s %s port register %s lies %.3f ns from the mean" $corner $clock $worst_pin $worst]
        }
    }
}

# ------------------------------------------------------------------------------
# Parts of the tree
# ------------------------------------------------------------------------------

# Late arrivals by part for each tap: the trunk, the root gate, any other
# cell in front of the head, the head, and the tree below the head (mean and
# latest). The design has no leaf clock gates, so the tree ends at the
# registers.
foreach corner [dict keys $timing_corners] {
    lappend lines "parts      $corner"
    foreach line [tree_parts $corner] { lappend lines "  $line" }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set out [open $report w]
puts $out [join $lines "\n"]
foreach fault $faults { puts $out "FAIL $fault" }
if {![llength $faults]} { puts $out "PASS insertion, balance and port skew" }
close $out
puts [join $lines "\n"]
if {[llength $faults]} { error "clock tree misses its limits: [join $faults {; }]" }
puts "PASS insertion, balance and port skew"
