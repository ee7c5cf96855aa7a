# ==============================================================================
# detailed_route.tcl  detailed routing on met1 to met4
# ==============================================================================

source [file dirname [info script]]/setup.tcl

load_stage global_route
set_routing_layers -signal $signal_layers -clock met3-met4

set dir [stage_dir detailed_route]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set drc_report $dir/drc.rpt
file delete $drc_report

detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_end_iter 64 -verbose 1

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------

# The router writes its report only at the end of a finished route, so a
# missing report counts as a failed route.
if {![file readable $drc_report]} { error "no violation report $drc_report" }
set in [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
set out [open $dir/violations.txt w]
puts $out "router violations $violations"
close $out
puts "detailed_route: $violations violations"

# A route with violations is kept under another name, so that the next stage
# cannot start from it.
if {$violations} {
    write_db $dir/detailed_route_failed.odb
    error "$violations routing violations remain ($drc_report)"
}

save_stage detailed_route
