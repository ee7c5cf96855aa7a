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

# Withdrawn request. The request to the main domain stays raised until its
# acknowledge comes, and only a request that reg_req has held since it was
# taken is answered. held_q is the spare register reg_a of cluster 79, on
# reg_clk, whose Q net scan_chain_7_2 keeps its name and its scan chain load.
net        port_free
connect    spare_79_nor2_a/A       u_reg_port.req_q
connect    spare_79_nor2_a/B       u_reg_port.u_ack_sync.sync_stage2
connect    spare_79_nor2_a/Y       port_free

net        port_held_next
connect    spare_79_a22o/A1        net12920
connect    spare_79_a22o/A2        scan_chain_7_2
connect    spare_79_a22o/B1        net12920
connect    spare_79_a22o/B2        port_free
connect    spare_79_a22o/X         port_held_next
connect    spare_79_reg_a/D        port_held_next
reset      spare_79_reg_a/RESET_B  net1230

# Answer and acknowledge on held_q
disconnect _058514_/D
connect    _058514_/D              scan_chain_7_2
disconnect _074966_/A1
connect    _074966_/A1             scan_chain_7_2

# Next request: the o21a gives reg_req and (held_q or not ack_sync), and the
# spares add req_q and not ack_sync
disconnect _079768_/A1
connect    _079768_/A1             scan_chain_7_2
net        port_request_next_n
connect    spare_79_a21oi/A1       u_reg_port.req_q
connect    spare_79_a21oi/A2       _000930_
connect    spare_79_a21oi/B1       _022975_
connect    spare_79_a21oi/Y        port_request_next_n

net        port_request_next
connect    spare_79_inv_a/A        port_request_next_n
connect    spare_79_inv_a/Y        port_request_next
disconnect u_reg_port.req_q$_DFFE_PP0P_/D
connect    u_reg_port.req_q$_DFFE_PP0P_/D port_request_next
