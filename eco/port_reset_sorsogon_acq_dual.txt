# ==============================================================================
# port_reset_sorsogon_acq_dual.txt  register port change list, two-lane naming
# ==============================================================================

# The front end's reset synchronizer takes the register-port reset ANDed
# with the main synchronizer's reset. The port buffer of reg_rst_n drives a
# new net into the spare a22o of cluster 81, whose B inputs stay on its tie
# low, and the a22o drives the net that the port buffer drove: both
# synchronizer stages and the buffer of the scan-mode bypass mux.
net        port_reset_in
disconnect load_slew12070/X
connect    load_slew12070/X        port_reset_in
connect    spare_81_a22o/A1        port_reset_in

# Main reset from the register bank's own reset net beside it
connect    spare_81_a22o/A2        net9865
connect    spare_81_a22o/X         net11633
