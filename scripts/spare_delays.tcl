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
set wire_length_um 150
set wire_cap [expr {$wire_length_um * $wire_cap_per_um}]
set wire_res [expr {$wire_length_um * $wire_res_per_um}]

# A long wire of a change ends on a gate of the design, since the spares of
# one cluster stand together. Most of the design's gates are of drive 1, so
# the pin is the largest input of the drive-1 cells compared.
set pin_cap 0.0
foreach cell $drive_one {
    foreach pin [cell_pins $cell input] {
        set cap [number [get_property [get_lib_pins ${library}__$cell/$pin] capacitance] "$cell/$pin capacitance"]
        if {$cap > $pin_cap} {
            set pin_cap $cap
            set pin_name "$cell $pin"
        }
    }
}
if {$pin_cap <= 0.0} { error "no input capacitance read" }
set load [expr {$wire_cap + $pin_cap}]

# Elmore delay of the wire into the pin
set wire_delay [expr {$wire_res * ($wire_cap / 2.0 + $pin_cap)}]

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

set_load $load [all_outputs]
set_input_transition $input_slew_ns [all_inputs]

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

# Worst delay and output slew by output edge, over every arc from the inputs
# (the clock alone for a register). Every input must reach the output both
# rising and falling.
proc cell_delays {cell} {
    set clocks {}
    foreach pin [cell_pins $cell input] {
        if {[get_property [get_lib_pins ${::library}__$cell/$pin] is_clock]} { lappend clocks $pin }
    }
    set inputs [expr {[llength $clocks] ? $clocks : [cell_pins $cell input]}]
    set outputs [cell_pins $cell output]
    if {[llength $outputs] != 1} { error "$cell: expected one output, found [llength $outputs]" }
    set output [lindex $outputs 0]

    set result [dict create rise 0.0 fall 0.0 slew 0.0 worst_pin {}]
    set worst 0.0
    foreach input $inputs {
        set text [arc_report u_$cell/$input u_$cell/$output]
        set arcs 0
        set delays 0
        set slews 0
        set edges {}
        foreach line [split $text \n] {
            if {[regexp {^(\S+) ([\^v]) -> (\S+) ([\^v])$} $line -> - - - edge]} {
                set edge [expr {$edge eq "^" ? "rise" : "fall"}]
                lappend edges $edge
                incr arcs
            } elseif {[regexp {^Delay = (.*)$} $line -> value]} {
                if {!$arcs} { error "$cell $input: delay before any arc" }
                number $value "$cell $input delay"
                incr delays
                if {$value > [dict get $result $edge]} { dict set result $edge $value }
                if {$value > $worst} {
                    set worst $value
                    dict set result worst_pin $input
                }
            } elseif {[regexp {^Slew = (.*)$} $line -> value]} {
                number $value "$cell $input slew"
                incr slews
                if {$value > [dict get $result slew]} { dict set result slew $value }
            }
        }
        if {!$arcs || $delays != $arcs || $slews != $arcs} {
            error "$cell $input to $output: $arcs arcs, $delays delays, $slews slews read"
        }
        if {"rise" ni $edges || "fall" ni $edges} { error "$cell $input to $output: no [expr {"rise" ni $edges ? "rising" : "falling"}] arc" }
    }
    return $result
}

foreach cell $timed {
    set delays($cell) [cell_delays $cell]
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
lappend load_rows [list "Wire capacitance" [format "%.4f fF/um, %.2f fF for %d um" \
    [expr {$wire_cap_per_um * 1000}] [expr {$wire_cap * 1000}] $wire_length_um]]
lappend load_rows [list "Wire resistance" [format "%.4f ohm/um, %.1f ohm for %d um" \
    [expr {$wire_res_per_um * 1000}] [expr {$wire_res * 1000}] $wire_length_um]]
lappend load_rows [list "Pin" [format "``%s`` %s, %.2f fF" {*}$pin_name [expr {$pin_cap * 1000}]]]
lappend load_rows [list "Load" [format "%.2f fF" [expr {$load * 1000}]]]
lappend load_rows [list "Input slew" [format "%.2f ns" $input_slew_ns]]
lappend load_rows [list "Wire delay, Elmore" [format "%.4f ns" $wire_delay]]
lappend load_rows [list "Late derate" [format "%.2f on cells, %.2f on nets" $derate(cell) $derate(net)]]

# The slack that a path needs for one more gate is its derated delay and the
# derated wire delay, rounded up to the picosecond.
set delay_rows [list {Cell {Worst input} Rise Fall {Output slew} {Drive 1} {Drive-1 delay} {Slack needed}}]
foreach {cell names compare} $cluster {
    if {![info exists delays($cell)]} continue
    set rise [dict get $delays($cell) rise]
    set fall [dict get $delays($cell) fall]
    set worst [expr {max($rise, $fall)}]
    set row [list ``$cell`` [dict get $delays($cell) worst_pin] \
        [format "%.3f ns" $rise] [format "%.3f ns" $fall] [format "%.3f ns" [dict get $delays($cell) slew]]]
    if {$compare ne ""} {
        set compare_worst [expr {max([dict get $delays($compare) rise], [dict get $delays($compare) fall])}]
        set needed [expr {ceil(1000.0 * ($derate(cell) * $worst + $derate(net) * $wire_delay)) / 1000.0}]
        lappend row ``$compare`` [format "%.3f ns" $compare_worst] [format "%.3f ns" $needed]
    } else {
        lappend row {} {} {}
    }
    lappend delay_rows $row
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
close $handle
file rename -force $table.new $table
puts "wrote $table"
