# ==============================================================================
# handoff.tcl  abstract and timing view of the final block
# ==============================================================================

source [file dirname [info script]]/setup.tcl

set corner   $::env(HANDOFF_CORNER)
set spef     $::env(HANDOFF_SPEF)
set out_dir  $::env(HANDOFF_DIR)
set cell_lib $cell_dir/lib/sky130_fd_sc_hd__$corner.lib

file mkdir $out_dir

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

# One corner a session, since a session with several corners loaded writes
# the slow clock-to-output into every view.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_db $build_dir/final/$top.odb

set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${top}_$corner $out_dir/${top}_$corner.lib

if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
}
