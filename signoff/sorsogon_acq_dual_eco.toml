# ==============================================================================
# sorsogon_acq_dual_eco.toml  sign-off configuration of the two-lane ECO revision
# ==============================================================================

include  = "signoff/sorsogon_acq_dual.limits.toml"
design   = "designs/sorsogon_acq_dual.json"
patience = 3

[files]
synth = "build/dual/flow/synth/sorsogon_acq.v"
def   = "build/dual/flow/eco/final/sorsogon_acq.def"
gds   = "build/dual/flow/eco/final/sorsogon_acq.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Frozen first revision
# ------------------------------------------------------------------------------

# The excepted cells are the port buffers of the result bus, each moved beside
# its new pin on the north edge; the ECO stage lists them (make check-eco-cells).
[frozen]
start  = "build/dual/flow/final/sorsogon_acq.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "outline"]
reason = "the result bus moves to the north edge, so its pins move and each port buffer moves beside its pin; clock tree, macros, die, registers and scan chains stay as routed"
except = ["port_res_*"]

# ------------------------------------------------------------------------------
# ECO budgets
# ------------------------------------------------------------------------------

# The locked entries bind first and ask for 40% and 45% only. These entries
# state the ECO's budgets, which check-eco-constraints holds the SDC to.
[[timing.port]]
name      = ["smp_*", "rep_*"]
modes     = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["res_*"]
modes      = ["func"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[goal]]
figure = "eco_cells_touched"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 1911

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Run-time copies of the SRAM LEFs that give each input pin an antenna gate
# area, which the kit's LEFs leave out.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/dual/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/dual/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty is typical only, and its 0.04 ns transition limit on address and mask pins is the edge of its tables, which no cell meets at the slow corner; the timer takes no limit on a pin, so these pins are held to the design limit of the constraints, and the flow aims them at 0.10 ns with a strong driver"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide by the interface, and no register has a writable bit above bit 15"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_q", "u_regs.ack"]
reason = "the four-phase request and acknowledge of the register port, each through two stages"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.reset_stage1", "u_rst_sync.reset_stage2"]
modes  = ["func"]
reason = "main reset, asynchronous assertion and synchronized release"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_rst_sync.reset_stage1", "u_reg_rst_sync.reset_stage2"]
modes  = ["func"]
reason = "register-port reset, asynchronous assertion and synchronized release"

[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.addr_q", "u_reg_port.wdata_q", "u_reg_port.we_q"]
gated_by = ["u_regs.u_req_sync.sync_stage2"]
reason   = "held from acceptance until the acknowledge has returned low, and read in clk only while the synchronized request is high; on this base a main reset alone clears the request in clk and not in reg_clk, which the register port change in metal mends (specification, section 17)"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.rdata"]
to       = ["u_reg_port.reg_rdata"]
gated_by = ["u_reg_port.u_ack_sync.sync_stage2"]
reason   = "held in clk from the access until the request falls, and captured in reg_clk when the synchronized acknowledge rises; on this base a main reset alone clears it while an acknowledge is on its way, which the register port change in metal mends (specification, section 17)"

# ------------------------------------------------------------------------------
# Faults of the ECO checks
# ------------------------------------------------------------------------------

[[fault]]
name    = "eco_result_budget_45"
build   = "cp tests/cases/eco_func_45.sdc constraints/eco/func.sdc"
command = "tclsh scripts/check_eco_constraints.tcl constraints/eco/func.sdc build/dual/flow/eco/final/sorsogon_acq.def"
says    = "is 45.0% of clk, under 55%"
needs   = ["build/dual/flow/eco/final/sorsogon_acq.def"]

[[fault]]
name    = "eco_cells_over_limit"
build   = "python3 tests/eco_plant.py tests/cases/eco_cells/over_limit_sorsogon_acq_dual.txt build/dual/flow/eco/final/sorsogon_acq.def build/dual/flow/eco/final/sorsogon_acq.def"
command = "python3 scripts/check_eco_cells.py --base build/dual/flow/final/sorsogon_acq.def --eco build/dual/flow/eco/final/sorsogon_acq.def --synth build/dual/flow/synth/sorsogon_acq.v --lef build/dual/flow/views/sky130_fd_sc_hd.lef --chains build/dual/flow/global_place/chains.txt"
says    = "cells touched, over 1911"
needs   = ["build/dual/flow/final/sorsogon_acq.def", "build/dual/flow/eco/final/sorsogon_acq.def", "build/dual/flow/synth/sorsogon_acq.v", "build/dual/flow/views/sky130_fd_sc_hd.lef", "build/dual/flow/global_place/chains.txt"]
release = true

[[fault]]
name    = "eco_register_clock"
build   = "python3 tests/eco_plant.py tests/cases/eco_cells/register_clock.txt build/dual/flow/eco/final/sorsogon_acq.def build/dual/flow/eco/final/sorsogon_acq.def"
command = "python3 scripts/check_eco_cells.py --base build/dual/flow/final/sorsogon_acq.def --eco build/dual/flow/eco/final/sorsogon_acq.def --synth build/dual/flow/synth/sorsogon_acq.v --lef build/dual/flow/views/sky130_fd_sc_hd.lef --chains build/dual/flow/global_place/chains.txt"
says    = "became"
needs   = ["build/dual/flow/final/sorsogon_acq.def", "build/dual/flow/eco/final/sorsogon_acq.def", "build/dual/flow/synth/sorsogon_acq.v", "build/dual/flow/views/sky130_fd_sc_hd.lef", "build/dual/flow/global_place/chains.txt"]
release = true

[[fault]]
name    = "eco_register_chain"
build   = "python3 tests/eco_plant.py tests/cases/eco_cells/register_chain.txt build/dual/flow/eco/final/sorsogon_acq.def build/dual/flow/eco/final/sorsogon_acq.def"
command = "python3 scripts/check_eco_cells.py --base build/dual/flow/final/sorsogon_acq.def --eco build/dual/flow/eco/final/sorsogon_acq.def --synth build/dual/flow/synth/sorsogon_acq.v --lef build/dual/flow/views/sky130_fd_sc_hd.lef --chains build/dual/flow/global_place/chains.txt"
says    = "scan position"
needs   = ["build/dual/flow/final/sorsogon_acq.def", "build/dual/flow/eco/final/sorsogon_acq.def", "build/dual/flow/synth/sorsogon_acq.v", "build/dual/flow/views/sky130_fd_sc_hd.lef", "build/dual/flow/global_place/chains.txt"]
release = true

# Equivalence chain: a gate of the ECO layout changed, which its last link
# (the ECO's netlist against the first revision's routed one) must find
[[fault]]
name    = "eco_swapped_gate"
build   = "BUILD_DIR=build/dual/flow bash tests/faults/swapped_gate_eco.sh"
command = "make DESIGN=sorsogon_acq_dual equivalence-eco-chain -o build/dual/flow/eco/final/sorsogon_acq.def -o build/dual/flow/final/sorsogon_acq.def -o build/dual/flow/global_place/global_place.def"
says    = "EQUIVALENCE CHAIN FAIL at equivalence-eco"
needs   = ["build/dual/flow/eco/final/sorsogon_acq.def", "build/dual/flow/final/sorsogon_acq.def", "build/dual/flow/global_place/global_place.def", "build/dual/flow/views/sky130_fd_sc_hd.lef", "build/dual/flow/synth/sorsogon_acq.v", "build/dual/flow/synth/stages/merged.v", "build/dual/flow/synth/stages/sized.v", "build/dual/flow/synth/stages/clean.v", "build/dual/flow/synth/stages/swept.v", "build/dual/flow/synth/stages/tidied.v", "build/dual/flow/synth/stages/filled.v", "build/dual/flow/synth/stages/cells.v", "build/dual/flow/synth/stages/joined.v", "build/dual/flow/synth/stages/gathered.v"]
