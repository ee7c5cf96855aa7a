# ==============================================================================
# eco_ports.tcl  port path slack at the ECO budgets
# ==============================================================================

source [file dirname [info script]]/setup.tcl

set odb     $::env(PORTS_ODB)
set spef    $::env(PORTS_SPEF)
set sdc     $::env(PORTS_SDC)
set report  $::env(PORTS_REPORT)

read_views [list slow $slow_lib]
read_db $odb
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ------------------------------------------------------------------------------
# Worst setup slack by interface
# ------------------------------------------------------------------------------

proc worst_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} { error "ports: no path $args" }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set groups [list \
    "samples in"   [list -from [get_ports {smp_* rep_*}]] \
    "res_ready in" [list -from [get_ports res_ready]] \
    "result out"   [list -to [get_ports {res_valid res_data[*]}]]]

set out [open $report w]
puts $out [format "%-14s %s" interface "setup slack (ns)"]
foreach {name selection} $groups {
    puts $out [format "%-14s %8s" $name [worst_slack {*}$selection]]
}
close $out
report_checks -path_delay max -to [get_ports {res_valid res_data[*]}] -digits 3 -fields {cap slew} > [file rootname $report].paths
report_checks -path_delay max -from [get_ports {smp_* rep_* res_ready}] -digits 3 -fields {cap slew} >> [file rootname $report].paths
