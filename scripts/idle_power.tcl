# ==============================================================================
# idle_power.tcl  power of the netlist for one simulated run
# ==============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/views.tcl

# Power is taken at the typical corner, the only one that the SRAMs have.
read_liberty $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}

read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation
report_power -digits 6 > $::env(POWER_REPORT)

# ------------------------------------------------------------------------------
# Clock tree by part
# ------------------------------------------------------------------------------

# Total power of the clock cells of each part: the trunk to the distribution
# point, the free tap (its gate copy, tie cell, head and tree), and the root
# gates with the gated heads and trees. Register clock pins are not in these
# sums, but for the spare registers' part, which is the registers' own power.
set clock_parts [list \
    trunk   [get_cells -quiet {clock_root* clock_trunk*}] \
    ungated [get_cells -quiet {*clock_free_tap* clock_free_tie}] \
    gated   [concat [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *u_gate_*] \
                    [get_cells -quiet {*clock_fft_tap* *clock_corner_tap* *clock_lane*_tap*}]]]
# Spare registers on the ungated tap and on reg_clk clock in idle, as the
# spare report of global placement lists them. Those on gated trees do not.
set spare_free {}
set in [open $::env(SPARE_REPORT)]
foreach line [split [read $in] "\n"] {
    if {[regexp {^(spare_[0-9]+)\s.*\s(clk|reg_clk)$} $line -> cluster]} {
        lappend spare_free {*}[get_cells -quiet ${cluster}_reg_*]
    }
}
close $in
lappend clock_parts spare $spare_free

set out [open $::env(POWER_REPORT) a]
foreach {part cells} $clock_parts {
    if {![llength $cells]} { error "no clock cells of the $part part" }
    set part_file $::env(POWER_REPORT).$part
    report_power -instances $cells -digits 6 > $part_file
    set in [open $part_file]
    set text [read $in]
    close $in
    set sum 0.0
    set rows 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\S} $line -> internal switching leakage total]} {
            set sum [expr {$sum + $total}]
            incr rows
        }
    }
    if {$rows != [llength $cells]} { error "read $rows power rows for [llength $cells] $part cells" }
    puts $out [format "clock part %-8s %5d cells %.6f mW" $part $rows [expr {1000.0 * $sum}]]
}
close $out
