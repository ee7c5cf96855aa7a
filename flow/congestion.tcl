# ==============================================================================
# congestion.tcl  read the global router's congestion report
# ==============================================================================
#
# Plain Tcl, so that tests/congestion_faults.sh can run it on planted
# reports without the layout tool.
#
# The router writes the report only when some gcell edge is at or over its
# adjusted capacity; with no such edge there is no file, and no entry. Each
# entry is four lines: the violation type, the nets, a comment with the
# capacity and usage, and the box. A line of any other form, an entry
# without its capacity and usage, or an empty file is an error, never zero
# entries.
#
# read_congestion_report returns {entries over}: the number of entries, and
# the number of them whose usage exceeds the capacity.

proc read_congestion_report {file} {
    if {![file exists $file]} { return {0 0} }
    set in [open $file]
    set text [read $in]
    close $in
    if {[string trim $text] eq ""} { error "congestion report $file is empty" }
    set entries 0
    set read 0
    set over 0
    set number 0
    foreach line [split $text "\n"] {
        incr number
        if {[string trim $line] eq ""} { continue }
        if {[regexp {^violation type: } $line]} {
            incr entries
        } elseif {[regexp {^\s+comment: capacity:([0-9]+) usage:([0-9]+) congestion:[0-9.]+\s*$} $line - capacity usage]} {
            incr read
            if {$usage > $capacity} { incr over }
        } elseif {![regexp {^\s+(srcs:|bbox = )} $line]} {
            error "congestion report $file line $number is not understood: $line"
        }
    }
    if {$read != $entries} {
        error "congestion report $file: $entries entries, $read with capacity and usage"
    }
    list $entries $over
}

# A full route reports only overflowing gcells, so any entry fails.
proc check_no_congestion {file} {
    lassign [read_congestion_report $file] entries over
    if {$entries} { error "global routing overflows in $entries gcells ($file)" }
}

# The incremental route of a few nets also reports edges whose wires reach
# the adjusted capacity, with tracks still free; only usage above capacity
# fails. Returns the number of entries at capacity.
proc check_congestion_over_capacity {file} {
    lassign [read_congestion_report $file] entries over
    if {$over} { error "global routing overflows in $over gcells ($file)" }
    return $entries
}
