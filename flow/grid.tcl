# ==============================================================================
# grid.tcl  power grid of met1 rails, met4 and met5 straps
# ==============================================================================

source [file dirname [info script]]/setup.tcl

load_stage floorplan

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set_voltage_domain -name CORE -power VPWR -ground VGND

# The met5 straps cross the whole block over the macros and are its supply
# pins, fed by the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe  -grid core -layer met1 -width 0.48 -followpins
# The met4 straps stand 54.28 um apart. At 27.14 um the central channel's
# met4 was full at global routing (85 to 119 routes for about 95 tracks,
# run r47), and the static drop was 0.042% against 3% (run r41).
add_pdn_stripe  -grid core -layer met4 -width 1.60 -pitch 54.28 -offset 27.14
add_pdn_stripe  -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs bring their supplies up on met4 bars along their side edges, which
# the met5 straps above join.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

global_connect
check_supply_pins
check_grid

save_stage grid
