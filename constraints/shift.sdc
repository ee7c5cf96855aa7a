# ==============================================================================
# shift.sdc  scan shift mode constraints of sorsogon_acq
# ==============================================================================

source /opt/signoff/sdc.tcl

set shift_period 50.000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clock ports carry the one shift clock of the tester.
create_clock -name shift_clk -period $shift_period [get_ports {clk reg_clk}]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift: every flip-flop takes its scan input and every clock gate passes
# the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drive, load and variation
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load         0.020                                  [all_outputs]
set_load         0.020                                  [all_inputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical Liberty view only, so their delays carry a
# wider derate than the cells that have a slow view.
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set shift_outside [at_mean_arrival shift_clk]

set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$shift_outside -max [expr {0.40 * $shift_period}] $data_inputs
set_input_delay  {*}$shift_outside -min 0.0                            $data_inputs
set_output_delay {*}$shift_outside -max [expr {0.40 * $shift_period}] [all_outputs]
set_output_delay {*}$shift_outside -min 0.0                            [all_outputs]
