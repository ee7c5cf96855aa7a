# Driver pins of the nets that the two-lane change joins (timed on the base
# and on the changed layout), then that of its own gate (changed only)
base   load_slew12070/X load_slew9873/X
change spare_81_a22o/X
