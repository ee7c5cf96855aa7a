# Driver pins of the nets that the two-lane change joins (timed on the base
# and on the changed layout), then those of its own nets (changed only)
base   _058338_/X _058340_/Y _058589_/X _090010_/Y _090024_/X rebuffer3535/X rebuffer5973/X rebuffer10000/X u_ctrl.lost$_DFF_PP0_/Q
change spare_80_reg_a/Q spare_80_nand2_a/Y spare_80_inv_b/Y spare_80_nand2_b/Y spare_80_mux2/X spare_80_a21oi/Y spare_80_inv_a/Y spare_80_nor2_a/Y spare_80_a22o/X spare_77_a22o/X
