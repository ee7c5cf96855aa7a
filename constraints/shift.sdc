# ==============================================================================
# shift.sdc  scan shift mode constraints of sorsogon_acq
# ==============================================================================

source /opt/signoff/sdc.tcl

set shift_period 50.000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clock ports carry the tester's shift clock. Each port gets a clock of
# its own, because its tree has its own insertion delay and its ports count
# from its own mean arrival. No chain crosses between the two trees.
create_clock -name shift_clk     -period $shift_period [get_ports clk]
create_clock -name shift_reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift: every flip-flop takes its scan input and every clock gate passes
# the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while it shifts, and in scan mode the
# reset ports reach the registers directly, past their synchronizers.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# ------------------------------------------------------------------------------
# Drive, load and variation
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load         0.020                                  [all_outputs]
set_load         0.020                                  [all_inputs]

# The design-wide transition limit is the cell library's own default. The
# timer takes no limit on a single pin, so the SRAM address and mask pins,
# whose Liberty limit of 0.04 ns lies at the edge of typical-only tables, are
# held to this limit here, and the flow aims them at 0.10 ns on its own.
set_max_transition 1.5 [current_design]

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
# shift_clk ports
# ------------------------------------------------------------------------------

set shift_outside [at_mean_arrival shift_clk]

set main_inputs  [get_ports {smp_valid smp_i[*] smp_q[*] rep_valid rep_data[*] res_ready \
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_outputs [get_ports {res_valid res_data[*] \
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$shift_outside -max [expr {0.40 * $shift_period}] $main_inputs
set_input_delay  {*}$shift_outside -min 0.0                            $main_inputs
set_output_delay {*}$shift_outside -max [expr {0.40 * $shift_period}] $main_outputs
set_output_delay {*}$shift_outside -min 0.0                            $main_outputs

# ------------------------------------------------------------------------------
# shift_reg_clk ports
# ------------------------------------------------------------------------------

set shift_reg_outside [at_mean_arrival shift_reg_clk]

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]

set_input_delay  {*}$shift_reg_outside -max [expr {0.40 * $shift_period}] $register_inputs
set_input_delay  {*}$shift_reg_outside -min 0.0                            $register_inputs
set_output_delay {*}$shift_reg_outside -max [expr {0.40 * $shift_period}] $register_outputs
set_output_delay {*}$shift_reg_outside -min 0.0                            $register_outputs

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The register port's crossings carry no data in shift, since every register
# takes its scan input, and no chain crosses between the trees. They keep the
# bound of functional mode, and hold has no meaning between the two trees.
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks shift_clk]     -to [get_clocks shift_reg_clk]
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks shift_reg_clk] -to [get_clocks shift_clk]
set_false_path -hold -from [get_clocks shift_clk]     -to [get_clocks shift_reg_clk]
set_false_path -hold -from [get_clocks shift_reg_clk] -to [get_clocks shift_clk]
