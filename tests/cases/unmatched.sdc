# ==============================================================================
# unmatched.sdc  functional constraints with a query that matches nothing
# ==============================================================================

source $::env(FUNC_SDC)

set_false_path -hold -from [get_ports smp_valid_delayed]
