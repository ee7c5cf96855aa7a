# Driver pins of the nets that the two-lane change joins (timed on the base
# and on the changed layout), then those of its own gates (changed only)
base   load_slew12070/X load_slew9873/X
base   rebuffer14242/X _058234_/Y _079768_/X rebuffer1230/X
base   u_reg_port.req_q$_DFFE_PP0P_/Q u_reg_port.u_ack_sync.sync_stage2$_DFF_PP1_/Q
change spare_81_a22o/X
change spare_79_nor2_a/Y spare_79_a22o/X spare_79_reg_a/Q spare_79_a21oi/Y spare_79_inv_a/Y
