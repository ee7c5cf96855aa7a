# ==============================================================================
# place.tcl  port buffers, SRAM pin drivers, repair, legal placement
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/macro_pins.tcl
source $flow_dir/spares.tcl

load_stage global_place
read_constraints $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock met3-met4
pad_npc_cells

set dir [stage_dir place]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup repair aims at 0.3 ns of slack, which the clock tree and routing are
# expected to use up.
estimate_parasitics -placement
buffer_ports

# Port buffers are named after their ports, so that the ECO revision's frozen
# check can list the result bus's buffers by one pattern.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match {input[0-9]*} [$inst getName]] || [string match {output[0-9]*} [$inst getName]]} {
            lappend buffers $inst
        }
    }
    if {[llength $buffers] != 1} continue
    set name port_[string map {[ _ ] {}} [$bterm getName]]
    [lindex $buffers 0] rename $name
    lappend port_buffers $name
}

# Timing repair folded three input buffers into the logic behind them (run
# r18), which left long port nets over the antenna ratio and ports with no
# buffer, so the port buffers are kept as placed here.
set_dont_touch [get_cells $port_buffers]

# Repair left the SRAM address pins up to 122 um from their drivers, sized to
# the 0.10 ns limit without margin, and routing took them to 0.167 ns (run
# r41). A buf_8 is locked beside each pin ahead of repair, which then buffers
# only the wire up to it.
drive_sram_pins sky130_fd_sc_hd__buf_8 40.0

repair_design
repair_timing -setup -setup_margin 0.300

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement

# Legalizing in the crowded channels cost up to 0.6 ns on the worst paths, so
# setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.300
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supply_pins

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3                               > $dir/worst_slack.txt
report_tns -digits 3                                           >> $dir/worst_slack.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
report_design_area                                              > $dir/area.txt
lassign [report_sram_pin_drivers $dir/sram_pins.txt] driver_distance sram_pin_slew
set worst_density [report_densities $dir/density.txt]
report_spare_reach $dir/spare_reach.txt
lassign [utilization] used cells free
set out [open $dir/utilization.txt w]
puts $out [format "utilization %.2f%% (cells and taps %.0f um2, free core %.0f um2)" $used $cells $free]
close $out
puts [format "place: worst setup slack %.3f ns, utilization %.2f%%, worst region density %.1f%%" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $used [expr {100 * $worst_density}]]
puts [format "place: SRAM address pins at most %.4f ns, drivers at most %.1f um away" $sram_pin_slew $driver_distance]

save_stage place
