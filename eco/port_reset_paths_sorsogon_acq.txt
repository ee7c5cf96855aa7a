# Driver pins of the nets that the one-lane change joins (timed on the base
# and on the changed layout), then that of its own gate (changed only)
base   port_reg_rst_n/X rebuffer5325/X
change spare_33_a22o/X
