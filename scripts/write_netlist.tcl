# ==============================================================================
# write_netlist.tcl  Verilog netlist of a layout stage
# ==============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/views.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }

read_def $::env(NETLIST_DEF)

# Ports that the reference lacks are taken off, and their nets stay as wires.
if {[info exists ::env(NETLIST_DROP_PORTS)]} {
    foreach pattern $::env(NETLIST_DROP_PORTS) {
        set dropped 0
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
            incr dropped
        }
        if {!$dropped} { error "no port matches $pattern" }
        puts "netlist: $dropped ports $pattern taken off"
    }
}

# Taps, fill, decap and antenna diodes carry no logic.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} $name]} { lappend physical $name }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_OUT)
