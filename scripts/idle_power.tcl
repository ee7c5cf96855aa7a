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
