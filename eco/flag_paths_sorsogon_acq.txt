# Driver pins of the nets that the one-lane change joins (timed on the base
# and on the changed layout), then those of its own nets (changed only)
base   rebuffer3054/X _058476_/Y _069428_/Y rebuffer5345/X rebuffer7206/Y rebuffer7210/X rebuffer748/Y u_ctrl.lost$_DFF_PP0_/Q
change spare_51_reg_a/Q spare_51_buf/X spare_51_nand2_a/Y spare_51_inv_a/Y spare_51_nand2_b/Y spare_51_a21oi/Y spare_51_inv_b/Y spare_46_a22o/X spare_51_a22o/X
