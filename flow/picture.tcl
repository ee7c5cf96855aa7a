# ==============================================================================
# picture.tcl  layout picture of the placed block
# ==============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/views.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(PLACED_DEF)

# The supply straps cover the whole block, so they are left out of the picture
# to show the cells between the macros.
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
