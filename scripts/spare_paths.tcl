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

set in [open $::env(SPARE_TABLE)]
set text [read $in]
close $in
set needed {}
set in_delays 0
foreach line [split $text "\n"] {
    if {[string match ".. table delays*" $line]} { set in_delays 1; continue }
    if {!$in_delays} continue
    if {[regexp {^``([a-z0-9_]+)``\s+\S+\s+[0-9.]+ ns\s+[0-9.]+ ns\s+[0-9.]+ ns\s+``\S+``\s+[0-9.]+ ns\s+([0-9.]+) ns\s*$} $line -> cell figure]} {
        lappend needed $cell $figure
    }
}
if {[llength $needed] != 18} { fail "read [expr {[llength $needed] / 2}] slack figures from $::env(SPARE_TABLE), not 9" }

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
foreach {cell figure} $needed { set largest [expr {max($largest, $figure)}] }
set report ""
sta::with_output_to_variable report {
    report_checks -path_delay max -format end -slack_max $largest -group_path_count 1000000 \
        -endpoint_path_count 1 -digits 4
}
set endpoints {}
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(\(VIOLATED\))?\s*$} $line -> pin required arrival slack]} {
        dict set endpoints $pin $slack
    }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set out [open $::env(SPARE_PATHS) w]
puts $out [format "worst setup slack %.3f ns" $worst]
puts $out [format "%-10s %10s %10s" cell needed_ns endpoints]
foreach {cell figure} $needed {
    set count 0
    dict for {pin slack} $endpoints { if {$slack < $figure} { incr count } }
    puts $out [format "%-10s %10.3f %10d" $cell $figure $count]
}
puts $out "tightest endpoints"
set sorted [lsort -real -stride 2 -index 1 $endpoints]
foreach {pin slack} [lrange $sorted 0 19] {
    puts $out [format "%-70s %8.3f" $pin $slack]
}
close $out
if {$worst < $largest && ![dict size $endpoints]} { fail "no endpoint read from the timing report" }
puts "SPARE PATHS PASS [dict size $endpoints] endpoints under [format %.3f $largest] ns"
