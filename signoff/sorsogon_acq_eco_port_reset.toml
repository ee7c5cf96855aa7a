# ==============================================================================
# sorsogon_acq_eco_port_reset.toml  register port change in metal, one-lane ECO revision
# ==============================================================================

include  = "signoff/sorsogon_acq.limits.toml"
design   = "designs/sorsogon_acq_port_reset.json"
patience = 3

[files]
synth = "build/flow/port_reset/synth/sorsogon_acq.v"
def   = "build/flow/eco_port_reset/final/sorsogon_acq.def"
gds   = "build/flow/eco_port_reset/final/sorsogon_acq.gds"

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
# Frozen base layers
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/eco/final/sorsogon_acq.def"
keep   = ["base_layers", "clock_tree", "pins", "outline"]
reason = "the register port change reconnects spare cells in metal alone, so every cell, fill included, keeps its master and place, and the clock tree, pin shapes and outline stay as routed on the ECO revision's layout"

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

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Run-time copies of the SRAM LEFs that give each input pin an antenna gate
# area, which the kit's LEFs leave out.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
reason = "the four-phase request and acknowledge of the register port, each through two stages; a request stays raised until its acknowledge has come, also when reg_req falls first"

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
scheme = "reset"
from   = ["u_rst_sync.reset_stage2"]
to     = ["u_reg_rst_sync.reset_stage1", "u_reg_rst_sync.reset_stage2"]
modes  = ["func"]
reason = "the main synchronizer's reset also resets the register front end, asserted asynchronously and released through the reg_clk synchronizer after the register bank"

[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.addr_q", "u_reg_port.wdata_q", "u_reg_port.we_q"]
gated_by = ["u_regs.u_req_sync.sync_stage2"]
reason   = "held from acceptance until the acknowledge has returned low, since the request stays raised until its acknowledge has come and the next is taken only when that acknowledge is low, and read in clk only while the synchronized request is high; the main reset clears the request in both domains at once"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.rdata"]
to       = ["u_reg_port.reg_rdata"]
gated_by = ["u_reg_port.u_ack_sync.sync_stage2"]
reason   = "held in clk from the access until the request falls, and captured in reg_clk when the synchronized acknowledge rises; the main reset clears the front end with the register bank, so an acknowledge of an access before the reset answers no request, and an acknowledge answers only a request that reg_req has held since it was taken"

# ------------------------------------------------------------------------------
# Faults of the change in metal
# ------------------------------------------------------------------------------

# A spare gate of the change resized, and moved one site
[[fault]]
name  = "port_reset_spare_resized"
build = "bash tests/faults/spare_changed.sh resized build/flow/eco_port_reset/final/sorsogon_acq.def spare_33_a22o"
fails = "frozen"
needs = ["build/flow/eco/final/sorsogon_acq.def", "build/flow/eco_port_reset/final/sorsogon_acq.def"]

[[fault]]
name  = "port_reset_spare_moved"
build = "bash tests/faults/spare_changed.sh moved build/flow/eco_port_reset/final/sorsogon_acq.def spare_33_a22o"
fails = "frozen"
needs = ["build/flow/eco/final/sorsogon_acq.def", "build/flow/eco_port_reset/final/sorsogon_acq.def"]

# A base whose placement differs from release 1.3
[[fault]]
name    = "base_differs"
build   = "bash tests/faults/spare_changed.sh moved build/flow/eco/final/sorsogon_acq.def spare_33_a22o"
command = "make check-base-digest -o build/flow/eco/final/sorsogon_acq.def"
says    = "BASE DIGEST FAIL"
needs   = ["build/flow/final/sorsogon_acq.def", "build/flow/eco/final/sorsogon_acq.def"]
