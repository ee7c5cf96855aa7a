# ==============================================================================
# sorsogon_acq_metal.toml  sign-off of the metal-only trial change
# ==============================================================================

include  = "signoff/sorsogon_acq.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/sorsogon_acq.v"
def   = "build/flow/metal/final/sorsogon_acq.def"
gds   = "build/flow/metal/final/sorsogon_acq.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Frozen base layers
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/sorsogon_acq.def"
keep   = ["base_layers", "clock_tree", "pins", "outline"]
reason = "the change list reconnects spare cells in metal alone, so every cell, fill included, keeps its master and place, and the clock tree, pin shapes and outline stay as routed on the base layout"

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
# Faults of the metal-only stage
# ------------------------------------------------------------------------------

# The trial change with its repeater resized, and with it moved one site
[[fault]]
name  = "metal_spare_resized"
build = "bash tests/faults/metal_spare.sh resized"
fails = "frozen"
needs = ["build/flow/final/sorsogon_acq.def", "build/flow/metal/final/sorsogon_acq.def"]

[[fault]]
name  = "metal_spare_moved"
build = "bash tests/faults/metal_spare.sh moved"
fails = "frozen"
needs = ["build/flow/final/sorsogon_acq.def", "build/flow/metal/final/sorsogon_acq.def"]
