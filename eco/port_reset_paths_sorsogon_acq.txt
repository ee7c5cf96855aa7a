# Driver pins of the nets that the one-lane change joins (timed on the base
# and on the changed layout), then those of its own gates (changed only)
base   port_reg_rst_n/X rebuffer5325/X
base   port_reg_req/X _049293_/Y _049845_/X _058251_/X
base   u_reg_port.req_q$_DFFE_PP0P_/Q u_reg_port.u_ack_sync.sync_stage2$_DFF_PP1_/Q
change spare_33_a22o/X
change spare_72_nor2_a/Y spare_72_a22o/X spare_72_reg_a/Q spare_72_a21oi/Y spare_72_inv_a/Y
