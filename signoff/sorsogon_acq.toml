# ==============================================================================
# sorsogon_acq.toml  sign-off configuration of the first revision
# ==============================================================================

include  = "signoff/sorsogon_acq.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/sorsogon_acq.v"
def   = "build/flow/final/sorsogon_acq.def"
gds   = "build/flow/final/sorsogon_acq.gds"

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
