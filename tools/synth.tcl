# ==============================================================================
# synth.tcl  synthesis of the block with gatesyn
# ==============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/views.tcl

set top      $::env(DESIGN_TOP)
set out_dir  $::env(SYNTH_DIR)
set sources  [split [string trim [read [open $::env(SYNTH_FILE_LIST)]]] "\n"]

file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first Liberty file sets the units, so the SRAM views come last.
read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef $sram_lefs { read_lef -library $lef }

# Scan twins, enable flops and the plain latch gate are kept out, so that every
# flip-flop has a scan twin for the later swap and every gate is an sdlclkp.
# and2_0 breaks the npc.2 spacing rule beside eight masters, and and2_1 of the
# same size beside none.
set_dont_use [list \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0]

set_thread_count 8

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Registers keep their names and stored polarity, so that sign-off and the
# equivalence check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}

set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1

# Defines of the build's design file, such as its lane count
set defines {}
foreach define $::env(RTL_DEFINES) { lappend defines -define $define }

read_rtl -top $top {*}$defines {*}$sources

# The root gates that the RTL instantiates are kept whole.
set_dont_touch [get_cells -hierarchical *u_gate_*]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_checks -group_path_count 20 > $out_dir/paths.txt
write_netlist -flat $out_dir/$top.v
