# ==============================================================================
# port_reset_sorsogon_acq.txt  register port change list, one-lane naming
# ==============================================================================

# The front end's reset synchronizer takes the register-port reset ANDed
# with the main synchronizer's reset. The port buffer of reg_rst_n drives a
# new net into the spare a22o of cluster 33, whose B inputs stay on its tie
# low, and the a22o drives the net that the port buffer drove: both
# synchronizer stages and the scan-mode bypass mux.
net        port_reset_in
disconnect port_reg_rst_n/X
connect    port_reg_rst_n/X        port_reset_in
connect    spare_33_a22o/A1        port_reset_in

# Main reset from the register bank's own reset net beside it
connect    spare_33_a22o/A2        net5325
connect    spare_33_a22o/X         net7632
