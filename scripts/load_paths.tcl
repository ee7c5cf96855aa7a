# ==============================================================================
# load_paths.tcl  worst setup and hold slack through given load pins
# ==============================================================================
#
# Reads a routed database (LOAD_ODB), extracts it with the flow's rules and
# gives, for each pin of LOAD_PINS and each corner, the worst setup and
# hold endpoint through that pin. Run record r84 compares the base layout
# and the metal-only trial with it.

source $::env(FLOW_DIR)/setup.tcl

proc fail {message} {
    puts "LOAD PATHS FAIL $message"
    exit 1
}

foreach name {LOAD_ODB LOAD_PINS LOAD_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file exists $::env(LOAD_ODB)]} { fail "no database $::env(LOAD_ODB)" }

read_views $timing_corners
read_db $::env(LOAD_ODB)
set_wire_values
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(LOAD_OUT).spef
write_spef $spef
foreach corner [dict keys $timing_corners] { read_spef -corner $corner $spef }

# A pin with no path of a check, such as a decode of held port data that
# only a maximum delay times, is listed as none where LOAD_ALLOW_NONE is 1.
set allow_none [expr {[info exists ::env(LOAD_ALLOW_NONE)] && $::env(LOAD_ALLOW_NONE) eq "1"}]
set out [open $::env(LOAD_OUT) w]
puts $out [format "%-16s %-6s %-6s %8s  %s" pin corner check slack endpoint]
foreach pin $::env(LOAD_PINS) {
    if {[llength [get_pins -quiet $pin]] != 1} { fail "no pin $pin" }
    foreach corner [dict keys $timing_corners] {
        foreach check {max min} {
            set paths [find_timing_paths -path_delay $check -scenes $corner -through [get_pins $pin]]
            if {![llength $paths] && $allow_none} {
                puts $out [format "%-16s %-6s %-6s %8s  %s" $pin $corner \
                    [expr {$check eq "max" ? "setup" : "hold"}] none "no timed path"]
                continue
            }
            if {![llength $paths]} { fail "no $check path through $pin at $corner" }
            set path [lindex $paths 0]
            puts $out [format "%-16s %-6s %-6s %8.3f  %s" $pin $corner \
                [expr {$check eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$path slack]] \
                [get_full_name [$path pin]]]
        }
    }
}
close $out
puts "LOAD PATHS PASS [llength $::env(LOAD_PINS)] pins"
