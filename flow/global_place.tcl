# ==============================================================================
# global_place.tcl  global placement and scan stitching
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl

load_stage grid
read_constraints $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock met3-met4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# conb_1 beside some cells breaks the npc.2 rule, so it gets a site of room on
# each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -timing_driven -density $region_density -routability_target_rc_metric 0.85

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set dir [stage_dir global_place]
stitch_scan_chains $dir/chains.txt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
check_supply_pins
check_grid fixed
estimate_parasitics -placement
check_constrained $dir/check_setup.txt
report_densities $dir/density.txt

save_stage global_place
