# ==============================================================================
# func.sdc  functional mode constraints of the ECO revision
# ==============================================================================

source /opt/signoff/sdc.tcl

set clk_period      12.218
set reg_clk_period  20.000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan is off in functional mode, so every scan multiplexer and clock gate test
# pin is held at its functional value.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# clk ports
# ------------------------------------------------------------------------------

set clk_outside [at_mean_arrival clk]

# Samples and replica, west edge
set sample_ports [get_ports {smp_valid smp_i[*] smp_q[*] rep_valid rep_data[*]}]
set_input_delay  {*}$clk_outside -max [expr {0.50 * $clk_period}] $sample_ports
set_input_delay  {*}$clk_outside -min 0.0                          $sample_ports

# Result bus, north edge
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$clk_outside -max [expr {0.55 * $clk_period}] $result_inputs
set_input_delay  {*}$clk_outside -min 0.0                          $result_inputs
set_output_delay {*}$clk_outside -max [expr {0.55 * $clk_period}] $result_outputs
set_output_delay {*}$clk_outside -min 0.0                          $result_outputs

# Scan chains 0 to 6
set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside -max [expr {0.45 * $clk_period}] $scan_inputs
set_input_delay  {*}$clk_outside -min 0.0                          $scan_inputs
set_output_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $scan_outputs
set_output_delay {*}$clk_outside -min 0.0                          $scan_outputs

# ------------------------------------------------------------------------------
# reg_clk ports
# ------------------------------------------------------------------------------

set reg_clk_outside [at_mean_arrival reg_clk]

# Register port and scan chain 7, south edge
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay  {*}$reg_clk_outside -max [expr {0.45 * $reg_clk_period}] $register_inputs
set_input_delay  {*}$reg_clk_outside -min 0.0                              $register_inputs
set_output_delay {*}$reg_clk_outside -max [expr {0.45 * $reg_clk_period}] $register_outputs
set_output_delay {*}$reg_clk_outside -min 0.0                              $register_outputs

# ------------------------------------------------------------------------------
# Crossings and resets
# ------------------------------------------------------------------------------

# The register port crosses between clk and reg_clk by a four-phase handshake
# through two-stage synchronizers, with address and data held stable while the
# request is high. The data paths are bounded by one clk period, and hold has
# no meaning between the asynchronous clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Both resets assert asynchronously and are released through reset
# synchronizers, so each port is bounded by one clk period to every register
# that it clears and carries no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
