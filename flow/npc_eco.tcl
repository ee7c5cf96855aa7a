# ==============================================================================
# npc_eco.tcl  master swap on the routed layout against the npc.2 rule
# ==============================================================================

source [file dirname [info script]]/setup.tcl

load_stage detailed_route
set_routing_layers -signal $signal_layers -clock met3-met4
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}

set dir   [stage_dir npc]
set block [ord::get_db_block]
set db    [ord::get_db]

# Flipped cells put and2_0 beside more masters than the padding of the
# placement stages covers: the third whole sign-off run (layout r38) found
# npc.2 twice where and2_0 stood flipped, left of o21ai_0. Abutting every
# pair of the layout's masters, each way round, in the kit's cell layouts
# showed that each pair that breaks the rule holds and2_0 or conb_1, and that
# and2_1, of the same size and pins, breaks it beside none of them. conb_1
# keeps a site of room on each side. A wider padding for and2_0 moved enough
# cells for global routing to overflow (run r40). Synthesis and repair now
# use no and2_0 (run r63), and this stage checks that none is left, swapping
# any for an and2_1 on the routed layout and routing its nets again.
set from [$db findMaster sky130_fd_sc_hd__and2_0]
set to   [$db findMaster sky130_fd_sc_hd__and2_1]
if {$from eq "NULL" || $to eq "NULL"} { error "npc: a master of the swap is missing" }

global_route -start_incremental

set swapped 0
set nets {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $from} continue
    if {![$inst swapMaster $to]} { error "npc: [$inst getName] could not take [$to getName]" }
    incr swapped
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$net ni $nets} { lappend nets $net }
    }
}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "npc: $swapped cells swapped, [llength $nets] nets to route again"

if {$swapped} {
    global_connect
    check_placement -verbose
    file delete $dir/congestion.rpt
    global_route -end_incremental -congestion_report_file $dir/congestion.rpt
    if {[file exists $dir/congestion.rpt]} {
        set in [open $dir/congestion.rpt]
        set overflows [regexp -all -line {^violation type:} [read $in]]
        close $in
        if {$overflows} { error "npc: global routing overflows in $overflows gcells ($dir/congestion.rpt)" }
    }

    set drc_report $dir/drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 \
        -droute_end_iter 64 -verbose 1
    if {![file readable $drc_report]} { error "npc: no violation report $drc_report" }
    set in [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    if {$violations} { error "npc: $violations routing violations remain ($drc_report)" }

    set antennas [check_antennas -report_file $dir/antenna.rpt]
    if {$antennas} { error "npc: $antennas nets break an antenna rule ($dir/antenna.rpt)" }
} else {
    global_route -end_incremental
}

# No and2_0 may remain.
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $from} { error "npc: [$inst getName] is still an and2_0" }
}
set out [open $dir/npc.txt w]
puts $out "npc: $swapped cells swapped, [llength $nets] nets routed again, 0 routing violations"
close $out

check_supply_pins
save_stage npc
