# ==============================================================================
# spare_delays.tcl  spare cell delays and areas at the slow corner
# ==============================================================================

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) $repo_dir/build/flow }
source $repo_dir/flow/views.tcl

set work_dir  $build_dir/spare_delays
set table     [expr {[info exists ::env(SPARE_TABLE)] ? $::env(SPARE_TABLE) : "$repo_dir/doc/spare_cells.rst"}]
set func_sdc  [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$repo_dir/constraints/func.sdc"}]
set library   sky130_fd_sc_hd

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------

# Cell, instance names in cluster NN, and the drive-1 cell of each gate
set cluster {
    inv_2     {inv_a inv_b}      inv_1
    nand2_2   {nand2_a nand2_b}  nand2_1
    nor2_2    {nor2_a nor2_b}    nor2_1
    a21oi_2   {a21oi}            a21oi_1
    o21ai_2   {o21ai}            o21ai_1
    a22o_2    {a22o}             a22o_1
    xor2_2    {xor2}             xor2_1
    mux2_2    {mux2}             mux2_1
    buf_4     {buf}              buf_1
    sdfrtp_1  {reg_a reg_b}      {}
    conb_1    {tie}              {}
}

read_liberty $slow_lib

proc lib_cell {cell} {
    global library
    set found [get_lib_cells -quiet ${library}__$cell]
    if {![llength $found]} { error "cell ${library}__$cell not in $::slow_lib" }
    return $found
}

proc number {value what} {
    if {![string is double -strict $value]} { error "$what: cannot read '$value'" }
    return $value
}

proc cell_pins {cell direction} {
    global library
    set names {}
    foreach pin [get_lib_pins -quiet ${library}__$cell/*] {
        if {[get_property $pin direction] eq $direction} { lappend names [get_name $pin] }
    }
    return $names
}

set drive_one {}
set timed {}
foreach {cell names compare} $cluster {
    lib_cell $cell
    if {![llength [cell_pins $cell output]]} { error "$cell: no output pin" }
    if {$compare ne ""} {
        lib_cell $compare
        lappend drive_one $compare
        lappend timed $cell $compare
    } elseif {[llength [cell_pins $cell input]]} {
        lappend timed $cell
    }
}

# ------------------------------------------------------------------------------
# Load
# ------------------------------------------------------------------------------

# The flow estimates every signal net on the layer that the platform's
# setRC.tcl names for signals, in the Liberty's units (kohm and pF per um).
set rc_file $platform_dir/setRC.tcl
set handle [open $rc_file]
set rc_text [read $handle]
close $handle
if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-layer\s+(\S+)\s*$} $rc_text -> wire_layer]} {
    error "$rc_file: no signal wire layer"
}
if {![regexp -line "^\\s*set_layer_rc\\s+-layer\\s+$wire_layer\\s+-capacitance\\s+(\\S+)\\s+-resistance\\s+(\\S+)\\s*$" \
          $rc_text -> wire_cap_per_um wire_res_per_um]} {
    error "$rc_file: no values of layer $wire_layer"
}
number $wire_cap_per_um "$wire_layer capacitance"
number $wire_res_per_um "$wire_layer resistance"

proc wire_cap {length} { expr {$length * $::wire_cap_per_um} }

# Elmore delay of a wire into a pin
proc wire_delay {length pin_cap} {
    expr {$length * $::wire_res_per_um * ([wire_cap $length] / 2.0 + $pin_cap)}
}

# Lengths of a change: to a cluster, inside one, and to the areas that hold
# no cluster, whose rows lie up to 340 um from one
set reach_um   150
set inside_um  20
set far_um     350

proc largest_pin {cells} {
    global library
    set largest 0.0
    set largest_name {}
    foreach cell $cells {
        foreach pin [cell_pins $cell input] {
            set cap [number [get_property [get_lib_pins ${library}__$cell/$pin] capacitance] "$cell/$pin capacitance"]
            if {$cap > $largest} {
                set largest $cap
                set largest_name [list $cell $pin]
            }
        }
    }
    if {$largest <= 0.0} { error "no input capacitance read on $cells" }
    list $largest $largest_name
}

# A long wire of a change ends on a gate of the design, since the spares of
# one cluster stand together. Most of the design's gates are of drive 1, so
# the pin is the largest input of the drive-1 cells compared.
lassign [largest_pin $drive_one] pin_cap pin_name
set spares {}
foreach {cell names compare} $cluster {
    if {$compare ne ""} { lappend spares $cell }
}
lassign [largest_pin $spares] spare_pin_cap spare_pin_name
foreach cell $spares {
    set spare_pin($cell) [lindex [largest_pin [list $cell]] 0]
}
set load [expr {[wire_cap $reach_um] + $pin_cap}]

# A drive-1 gate of the design is taken with 6 fF of its own wire and pins
# before the change, fed at the typical slew
set own_load    0.006
set own_slew_ns 0.30

# Late derates of the functional constraints, which a path pays on the spare
# gate and its wire alike
set handle [open $func_sdc]
set sdc_text [read $handle]
close $handle
foreach kind {cell net} {
    set matches [regexp -all -inline -line "^\\s*set_timing_derate\\s+-late\\s+-${kind}_delay\\s+(\\S+)\\s*$" $sdc_text]
    if {[llength $matches] != 2} { error "$func_sdc: expected one design-wide late $kind derate" }
    set derate($kind) [number [lindex $matches 1] "late $kind derate"]
}

# ------------------------------------------------------------------------------
# Test netlist
# ------------------------------------------------------------------------------

file mkdir $work_dir
set netlist $work_dir/spare_cells.v
set ports {}
set declarations {}
set instances {}
foreach cell $timed {
    set connections {}
    foreach direction {input output} {
        foreach pin [cell_pins $cell $direction] {
            lappend ports ${cell}_$pin
            lappend declarations "    $direction ${cell}_$pin;"
            lappend connections ".$pin\(${cell}_$pin\)"
        }
    }
    lappend instances "    ${library}__$cell u_$cell ([join $connections {, }]);"
}
set handle [open $netlist w]
puts $handle "module spare_cells ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle [join $instances \n]
puts $handle "endmodule"
close $handle

read_verilog $netlist
link_design spare_cells

# A typical slew, within the output slews of the spare gates at this load
set input_slew_ns 0.30

# ------------------------------------------------------------------------------
# Arc delays
# ------------------------------------------------------------------------------

# The timer's report of the arcs from one pin to another, as text. Errors are
# passed on, which the timer's own capture would hide.
proc arc_report {from to} {
    sta::redirect_string_begin
    set failed [catch {report_dcalc -from $from -to $to -digits 4} message]
    set text [sta::redirect_string_end]
    if {$failed} { error "report_dcalc $from $to: $message" }
    return $text
}

# Delay and output slew of every arc of a cell at one input slew and load,
# by input pin and output edge, the worse of the two input edges where a
# pin has both (the clock alone for a register). Every input must reach the
# output both rising and falling.
proc cell_arcs {cell slew load} {
    global arc_cache
    set key [format "%s %.4f %.5f" $cell $slew $load]
    if {[info exists arc_cache($key)]} { return $arc_cache($key) }

    set clocks {}
    foreach pin [cell_pins $cell input] {
        if {[get_property [get_lib_pins ${::library}__$cell/$pin] is_clock]} { lappend clocks $pin }
    }
    set inputs [expr {[llength $clocks] ? $clocks : [cell_pins $cell input]}]
    set outputs [cell_pins $cell output]
    if {[llength $outputs] != 1} { error "$cell: expected one output, found [llength $outputs]" }
    set output [lindex $outputs 0]
    foreach pin [cell_pins $cell input] { set_input_transition $slew [get_ports ${cell}_$pin] }
    set_load $load [get_ports ${cell}_$output]

    set result {}
    foreach input $inputs {
        set text [arc_report u_$cell/$input u_$cell/$output]
        set arcs 0
        set delays 0
        set slews 0
        set edges {}
        foreach line [split $text \n] {
            if {[regexp {^(\S+) ([\^v]) -> (\S+) ([\^v])$} $line -> - - - edge]} {
                set edge [expr {$edge eq "^" ? "rise" : "fall"}]
                if {![dict exists $result "$input $edge"]} { dict set result "$input $edge" {0.0 0.0} }
                lappend edges $edge
                incr arcs
            } elseif {[regexp {^Delay = (.*)$} $line -> value]} {
                if {!$arcs} { error "$cell $input: delay before any arc" }
                number $value "$cell $input delay"
                incr delays
                lassign [dict get $result "$input $edge"] delay output_slew
                dict set result "$input $edge" [list [expr {max($delay, $value)}] $output_slew]
            } elseif {[regexp {^Slew = (.*)$} $line -> value]} {
                if {!$arcs} { error "$cell $input: slew before any arc" }
                number $value "$cell $input slew"
                incr slews
                lassign [dict get $result "$input $edge"] delay output_slew
                dict set result "$input $edge" [list $delay [expr {max($output_slew, $value)}]]
            }
        }
        if {!$arcs || $delays != $arcs || $slews != $arcs} {
            error "$cell $input to $output: $arcs arcs, $delays delays, $slews slews read"
        }
        if {"rise" ni $edges || "fall" ni $edges} { error "$cell $input to $output: no [expr {"rise" ni $edges ? "rising" : "falling"}] arc" }
    }
    set arc_cache($key) $result
    return $result
}

proc worst_delay {arcs} {
    set worst 0.0
    dict for {arc figures} $arcs { set worst [expr {max($worst, [lindex $figures 0])}] }
    return $worst
}

proc worst_slew {arcs} {
    set worst 0.0
    dict for {arc figures} $arcs { set worst [expr {max($worst, [lindex $figures 1])}] }
    return $worst
}

proc least_slew {arcs} {
    set least 1e9
    dict for {arc figures} $arcs { set least [expr {min($least, [lindex $figures 1])}] }
    return $least
}

# Largest growth of one arc's delay from the first set of arcs to the second
proc delay_increase {before after} {
    set increase -1e9
    dict for {arc figures} $after {
        set increase [expr {max($increase, [lindex $figures 0] - [lindex [dict get $before $arc] 0])}]
    }
    return $increase
}

# ------------------------------------------------------------------------------
# Spare alone
# ------------------------------------------------------------------------------

# Worst delay by output edge and output slew at the typical slew, driving the
# wire to a cluster and a pin
foreach cell $timed {
    set arcs [cell_arcs $cell $input_slew_ns $load]
    set delays($cell) [dict create rise 0.0 fall 0.0 slew [worst_slew $arcs] worst_pin {}]
    set worst 0.0
    dict for {arc figures} $arcs {
        lassign $arc pin edge
        set delay [lindex $figures 0]
        if {$delay > [dict get $delays($cell) $edge]} { dict set delays($cell) $edge $delay }
        if {$delay > $worst} {
            set worst $delay
            dict set delays($cell) worst_pin $pin
        }
    }
}

# ------------------------------------------------------------------------------
# Spare on a path
# ------------------------------------------------------------------------------

# Delay that the first spare gate on a path adds, over a given length to and
# from the cluster: the design gate that drives it takes on the wire and the
# spare's pin in place of its own load, the spare switches at that gate's
# slower output slew and drives the wire and a drive-1 pin, and the next gate
# of the design sees the spare's slew in place of the driver's own. The
# driver and the next gate are the worst of the drive-1 cells. Each stage
# takes its own worst arc, so edges are not matched along the path.
proc first_spare {spare length} {
    global drive_one own_load own_slew_ns pin_cap spare_pin derate
    set worst {}
    set worst_total -1.0
    foreach driver $drive_one {
        set before [cell_arcs $driver $own_slew_ns $own_load]
        set after [cell_arcs $driver $own_slew_ns [expr {[wire_cap $length] + $spare_pin($spare)}]]
        set increase [delay_increase $before $after]
        set driver_slew [worst_slew $after]
        set base_slew [least_slew $before]

        set arcs [cell_arcs $spare $driver_slew [expr {[wire_cap $length] + $pin_cap}]]
        set spare_delay [worst_delay $arcs]
        set spare_slew [worst_slew $arcs]

        set penalty 0.0
        set next_gate [lindex $drive_one 0]
        foreach next $drive_one {
            set growth [delay_increase [cell_arcs $next $base_slew $own_load] [cell_arcs $next $spare_slew $own_load]]
            if {$growth > $penalty} {
                set penalty $growth
                set next_gate $next
            }
        }

        set wires [expr {[wire_delay $length $spare_pin($spare)] + [wire_delay $length $pin_cap]}]
        set total [expr {$derate(cell) * ($increase + $spare_delay + $penalty) + $derate(net) * $wires}]
        if {$total > $worst_total} {
            set worst_total $total
            set worst [dict create driver $driver increase $increase driver_slew $driver_slew \
                spare_delay $spare_delay next $next_gate penalty $penalty total $total]
        }
    }
    return $worst
}

# Delay that a further spare gate of a cluster adds, where a change chains
# several: the gate drives the cluster's own wire and the largest spare pin.
# It is fed over that wire by another spare, or over the long wire by the
# design gate, whichever gives the slower slew. Fed by the design gate, it
# also loads that gate with its own pin in place of the pin that the figure
# of the last gate of the chain counted, taken as the smallest spare pin.
proc further_spare {spare length} {
    global drive_one spares inside_um own_load own_slew_ns spare_pin spare_pin_cap derate
    set smallest_pin [tcl::mathfunc::min {*}[lmap cell $spares { set spare_pin($cell) }]]
    set entry_slew 0.0
    set extra 0.0
    foreach driver $drive_one {
        set before [cell_arcs $driver $own_slew_ns $own_load]
        set after [cell_arcs $driver $own_slew_ns [expr {[wire_cap $length] + $spare_pin($spare)}]]
        set base [cell_arcs $driver $own_slew_ns [expr {[wire_cap $length] + $smallest_pin}]]
        set entry_slew [expr {max($entry_slew, [worst_slew $after])}]
        set extra [expr {max($extra, [delay_increase $before $after] - [delay_increase $before $base])}]
    }
    set feed_slew $entry_slew
    foreach feeder $spares {
        set arcs [cell_arcs $feeder $entry_slew [expr {[wire_cap $inside_um] + $spare_pin($spare)}]]
        set feed_slew [expr {max($feed_slew, [worst_slew $arcs])}]
    }
    set arcs [cell_arcs $spare $feed_slew [expr {[wire_cap $inside_um] + $spare_pin_cap}]]
    set wires [expr {[wire_delay $length $spare_pin($spare)] - [wire_delay $length $smallest_pin] \
        + [wire_delay $inside_um $spare_pin_cap]}]
    expr {$derate(cell) * ([worst_delay $arcs] + $extra) + $derate(net) * $wires}
}

# Delay of two spare gates of one cluster chained on a path, the worst over
# the drive-1 drivers and next gates, for the check of the figures below
proc chain_delay {entry exit length} {
    global drive_one inside_um own_load own_slew_ns pin_cap spare_pin derate
    set worst 0.0
    foreach driver $drive_one {
        set before [cell_arcs $driver $own_slew_ns $own_load]
        set after [cell_arcs $driver $own_slew_ns [expr {[wire_cap $length] + $spare_pin($entry)}]]
        set first_arcs [cell_arcs $entry [worst_slew $after] [expr {[wire_cap $inside_um] + $spare_pin($exit)}]]
        set last_arcs [cell_arcs $exit [worst_slew $first_arcs] [expr {[wire_cap $length] + $pin_cap}]]
        set penalty 0.0
        foreach next $drive_one {
            set penalty [expr {max($penalty, [delay_increase [cell_arcs $next [least_slew $before] $own_load] \
                [cell_arcs $next [worst_slew $last_arcs] $own_load]])}]
        }
        set wires [expr {[wire_delay $length $spare_pin($entry)] + [wire_delay $inside_um $spare_pin($exit)] \
            + [wire_delay $length $pin_cap]}]
        set total [expr {$derate(cell) * ([delay_increase $before $after] + [worst_delay $first_arcs] \
            + [worst_delay $last_arcs] + $penalty) + $derate(net) * $wires}]
        set worst [expr {max($worst, $total)}]
    }
    return $worst
}

# Figures round up to the picosecond
proc ceil_ps {value} { expr {ceil(1000.0 * $value - 1e-6) / 1000.0} }

foreach cell $spares {
    set first($cell) [first_spare $cell $reach_um]
    set further($cell) [ceil_ps [further_spare $cell $reach_um]]
    set far($cell) [first_spare $cell $far_um]
    set far_further($cell) [ceil_ps [further_spare $cell $far_um]]
}

# A chain is charged the first-spare figure of its last gate and the
# further-spare figure of each other. Every chain of two gates is timed in
# full and must not exceed that sum.
foreach length [list $reach_um $far_um] {
    foreach entry $spares {
        foreach exit $spares {
            if {$length == $reach_um} {
                set charged [expr {[ceil_ps [dict get $first($exit) total]] + $further($entry)}]
            } else {
                set charged [expr {[ceil_ps [dict get $far($exit) total]] + $far_further($entry)}]
            }
            set timed_delay [chain_delay $entry $exit $length]
            if {$timed_delay > $charged + 1e-9} {
                error [format "chain %s to %s over %d um: %.3f ns timed, %.3f ns charged" $entry $exit $length $timed_delay $charged]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

proc rst_table {rows} {
    set widths {}
    foreach row $rows {
        for {set column 0} {$column < [llength $row]} {incr column} {
            set width [string length [lindex $row $column]]
            if {$column >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
        }
    }
    set rule {}
    foreach width $widths { lappend rule [string repeat = [expr {$width + 2}]] }
    set rule [string trimright [join $rule "  "]]
    set lines [list $rule]
    set index 0
    foreach row $rows {
        set line {}
        foreach width $widths cell $row { lappend line [format "%-*s" [expr {$width + 2}] $cell] }
        lappend lines [string trimright [join $line "  "]]
        if {$index == 0} { lappend lines $rule }
        incr index
    }
    lappend lines $rule
    return [join $lines \n]
}

set cluster_rows [list {Cell Instances Count {Area each} Area}]
set cluster_count 0
set cluster_area 0.0
foreach {cell names compare} $cluster {
    set area [number [get_property [lib_cell $cell] area] "$cell area"]
    set count [llength $names]
    set instances {}
    foreach name $names { lappend instances spare_NN_$name }
    lappend cluster_rows [list ``$cell`` [join $instances {, }] $count \
        [format "%.4f um2" $area] [format "%.4f um2" [expr {$count * $area}]]]
    incr cluster_count $count
    set cluster_area [expr {$cluster_area + $count * $area}]
}
lappend cluster_rows [list {Cluster, total} {} $cluster_count {} [format "%.4f um2" $cluster_area]]

set load_rows [list {Item Value}]
lappend load_rows [list "Wire layer" "$wire_layer, the flow's signal estimate"]
lappend load_rows [list "Wire capacitance" [format "%.4f fF/um" [expr {$wire_cap_per_um * 1000}]]]
lappend load_rows [list "Wire resistance" [format "%.4f ohm/um" [expr {$wire_res_per_um * 1000}]]]
foreach {label length} [list "To a cluster" $reach_um "Inside a cluster" $inside_um "To an area without a cluster" $far_um] {
    lappend load_rows [list $label [format "%d um, %.2f fF, %.4f ns into the pin (Elmore)" \
        $length [expr {[wire_cap $length] * 1000}] [wire_delay $length $pin_cap]]]
}
lappend load_rows [list "Design pin" [format "``%s`` %s, %.2f fF" {*}$pin_name [expr {$pin_cap * 1000}]]]
lappend load_rows [list "Spare pin" [format "``%s`` %s, %.2f fF" {*}$spare_pin_name [expr {$spare_pin_cap * 1000}]]]
lappend load_rows [list "Spare load" [format "%.2f fF, %d um and the design pin" [expr {$load * 1000}] $reach_um]]
lappend load_rows [list "Design gate before the change" [format "%.2f fF own load, %.2f ns input slew" \
    [expr {$own_load * 1000}] $own_slew_ns]]
lappend load_rows [list "Spare input slew, alone" [format "%.2f ns" $input_slew_ns]]
lappend load_rows [list "Late derate" [format "%.2f on cells, %.2f on nets" $derate(cell) $derate(net)]]

set delay_rows [list {Cell {Worst input} Rise Fall {Output slew} {Drive 1} {Drive-1 delay}}]
foreach {cell names compare} $cluster {
    if {![info exists delays($cell)]} continue
    set rise [dict get $delays($cell) rise]
    set fall [dict get $delays($cell) fall]
    set row [list ``$cell`` [dict get $delays($cell) worst_pin] \
        [format "%.3f ns" $rise] [format "%.3f ns" $fall] [format "%.3f ns" [dict get $delays($cell) slew]]]
    if {$compare ne ""} {
        set compare_worst [expr {max([dict get $delays($compare) rise], [dict get $delays($compare) fall])}]
        lappend row ``$compare`` [format "%.3f ns" $compare_worst]
    } else {
        lappend row {} {}
    }
    lappend delay_rows $row
}

set slack_rows [list [list Cell Driver {Driver increase} {Driver slew} {Spare delay} {Next gate} {Next-gate increase} \
    {First spare} {Further spare} "First spare, $far_um um" "Further spare, $far_um um"]]
foreach cell $spares {
    set figures $first($cell)
    lappend slack_rows [list ``$cell`` ``[dict get $figures driver]`` \
        [format "%.3f ns" [dict get $figures increase]] [format "%.3f ns" [dict get $figures driver_slew]] \
        [format "%.3f ns" [dict get $figures spare_delay]] ``[dict get $figures next]`` \
        [format "%.3f ns" [dict get $figures penalty]] [format "%.3f ns" [ceil_ps [dict get $figures total]]] \
        [format "%.3f ns" $further($cell)] [format "%.3f ns" [ceil_ps [dict get $far($cell) total]]] \
        [format "%.3f ns" $far_further($cell)]]
}

file mkdir [file dirname $table]
set handle [open $table.new w]
puts $handle ".. =========================================================================="
puts $handle ".. [file tail $table]"
puts $handle ".. Generated by scripts/spare_delays.tcl (make spare-delays), do not edit"
puts $handle ".. =========================================================================="
puts $handle ""
puts $handle ".. table cluster"
puts $handle ""
puts $handle [rst_table $cluster_rows]
puts $handle ""
puts $handle ".. table load"
puts $handle ""
puts $handle [rst_table $load_rows]
puts $handle ""
puts $handle ".. table delays"
puts $handle ""
puts $handle [rst_table $delay_rows]
puts $handle ""
puts $handle ".. table slack"
puts $handle ""
puts $handle [rst_table $slack_rows]
close $handle
file rename -force $table.new $table
puts "wrote $table"
