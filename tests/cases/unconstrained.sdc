# ==============================================================================
# unconstrained.sdc  clocks without port budgets
# ==============================================================================

create_clock -name clk     -period 12.218 [get_ports clk]
create_clock -name reg_clk -period 20.000 [get_ports reg_clk]
