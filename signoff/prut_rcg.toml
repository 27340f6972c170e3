# ------------------------------------------------------------------------------
# prut_rcg.toml
# Sign-off configuration of the Prut-RCG block
# ------------------------------------------------------------------------------

include = "signoff/prut_rcg.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------- Files ---
[files]
synth = "build/flow/synth/prut_rcg.v"
def   = "build/flow/6_detail.def"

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
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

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
