# ==============================================================================
# spare_paths.tcl  setup endpoints too tight for a spare gate
# ==============================================================================

source $::env(FLOW_DIR)/views.tcl

proc fail {message} {
    puts "SPARE PATHS FAIL $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Slack needed per spare gate
# ------------------------------------------------------------------------------

# Columns are cut at the table's rule line, so a header of several words
# needs no parsing of its own.
set in [open $::env(SPARE_TABLE)]
set text [read $in]
close $in
set lines [split $text "\n"]
set start [lsearch -exact $lines ".. table slack"]
if {$start < 0} { fail "no slack table in $::env(SPARE_TABLE)" }
set rule [lindex $lines [expr {$start + 2}]]
if {![regexp {^=+(  +=+)+$} $rule]} { fail "no rule line under the slack table" }
set spans [regexp -all -inline -indices {=+} $rule]

proc columns {line spans} {
    set values {}
    foreach span $spans {
        lassign $span first last
        if {$span eq [lindex $spans end]} { set last end }
        lappend values [string trim [string range $line $first $last]]
    }
    return $values
}

set header [columns [lindex $lines [expr {$start + 3}]] $spans]
set first_column [lsearch -exact $header "First spare"]
set far_column [lsearch -regexp $header {^First spare, [0-9]+ um$}]
if {$first_column < 0 || $far_column < 0} { fail "slack table header lacks the first-spare columns: $header" }
regexp {([0-9]+) um$} [lindex $header $far_column] -> far_um

set needed {}
foreach line [lrange $lines [expr {$start + 5}] end] {
    if {$line eq $rule} break
    set values [columns $line $spans]
    if {![regexp {^``([a-z0-9_]+)``$} [lindex $values 0] -> cell]} { fail "cannot read the cell of '$line'" }
    set figures {}
    foreach column [list $first_column $far_column] {
        if {![regexp {^([0-9]+\.[0-9]+) ns$} [lindex $values $column] -> figure]} {
            fail "cannot read '[lindex $values $column]' of $cell"
        }
        lappend figures $figure
    }
    lappend needed $cell $figures
}
set gates {inv_2 nand2_2 nor2_2 a21oi_2 o21ai_2 a22o_2 xor2_2 mux2_2 buf_4}
foreach gate $gates {
    if {![dict exists $needed $gate]} { fail "no first-spare figures of $gate in $::env(SPARE_TABLE)" }
}
if {[dict size $needed] != [llength $gates]} { fail "read [dict size $needed] gates from $::env(SPARE_TABLE), not [llength $gates]" }

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set largest 0.0
foreach {cell figures} $needed { set largest [expr {max($largest, [lindex $figures 1])}] }
# The timer's capture runs its body in its own scope, where the slack limit
# is not defined, and hides the error, so the report is captured here.
sta::redirect_string_begin
set failed [catch {
    report_checks -path_delay max -format end -slack_max $largest -group_path_count 1000000 \
        -endpoint_path_count 1 -digits 4
} message]
set report [sta::redirect_string_end]
if {$failed} { fail "report_checks: $message" }
# The scan outputs are timed in shift mode, where no change takes a spare
# gate, so they are not counted.
set endpoints {}
set worst 1e9
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(?:\((?:MET|VIOLATED)\))?\s*$} $line -> pin required arrival slack]} {
        if {[string match scan_out* $pin]} continue
        dict set endpoints $pin $slack
        set worst [expr {min($worst, $slack)}]
    }
}
if {![dict size $endpoints]} { set worst [sta::time_sta_ui [sta::worst_slack_cmd max]] }

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set out [open $::env(SPARE_PATHS) w]
puts $out [format "worst setup slack %.3f ns" $worst]
puts $out [format "%-10s %12s %10s %12s %10s" cell first_ns endpoints first_${far_um}_ns endpoints]
foreach {cell figures} $needed {
    set counts {}
    foreach figure $figures {
        set count 0
        dict for {pin slack} $endpoints { if {$slack < $figure} { incr count } }
        lappend counts $figure $count
    }
    puts $out [format "%-10s %12.3f %10d %12.3f %10d" $cell {*}$counts]
}
puts $out "tightest endpoints"
set sorted [lsort -real -stride 2 -index 1 $endpoints]
foreach {pin slack} [lrange $sorted 0 19] {
    puts $out [format "%-70s %8.3f" $pin $slack]
}
close $out
if {$worst < $largest && ![dict size $endpoints]} { fail "no endpoint read from the timing report" }
puts "SPARE PATHS PASS [dict size $endpoints] endpoints under [format %.3f $largest] ns"
