# ==============================================================================
# global_place.tcl  global placement and scan stitching
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/macro_pins.tcl
source $flow_dir/spares.tcl

load_stage grid
read_constraints $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock met3-met4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

pad_npc_cells

global_placement -timing_driven -density $place_density -routability_target_rc_metric 0.85

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------

set dir [stage_dir global_place]
insert_spares $dir/spares.txt

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

stitch_scan_chains $dir/chains.txt
report_spare_chains $dir/spare_chains.txt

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
