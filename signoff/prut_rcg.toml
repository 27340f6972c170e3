# ------------------------------------------------------------------------------
# prut_rcg.toml
# Sign-off configuration of the Prut-RCG block
# ------------------------------------------------------------------------------

include = "signoff/prut_rcg.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------- Files ---
[files]
synth = "build/flow/synth/prut_rcg.v"
def   = "build/flow/11_final.def"
gds   = "build/flow/prut_rcg.gds"

# ----------------------------------------------------------------- Modes ---
[[mode]]
name = "func"
sdc  = ["constraints/prut_rcg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prut_rcg_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/prut_rcg_capture.sdc"]

# ---------------------------------------------------------------- Macros ---
# The layout was made with run-time copies of the SRAM LEFs that give each
# input pin a gate area for the antenna rules.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef   = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
lef   = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM Liberty limits the slew on address and mask pins to 0.04 ns, which
# no cell meets. These pins are held to the constraints' limit instead.
[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM Liberty sets a 0.04 ns slew limit on address and mask pins that no sky130_fd_sc_hd cell can meet"

# ----------------------------------------------------------- Environment ---
# The neighbouring blocks drive and load every port like a buf_4 and 10 fF.
[[timing.port]]
name     = "*"
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 10

# ------------------------------------------------------------------ Scan ---
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
