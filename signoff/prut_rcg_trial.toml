# ------------------------------------------------------------------------------
# prut_rcg_trial.toml
# Sign-off configuration of the metal-only revision trial
# ------------------------------------------------------------------------------

include = "signoff/prut_rcg.limits.toml"

# The copy of the checkout with the revision patch (make metal-trial) holds
# the RTL and testbench of revision 0x31. Its design description names them
# by their paths from here.
design  = "build/eco/trial/design.json"

# ----------------------------------------------------------------- Files ---
# The netlist of the patched RTL, and the layout that the metal-only ECO
# made from the routed database of the main build
[files]
synth = "build/eco/trial/src/build/flow/synth/prut_rcg.v"
def   = "build/eco/trial/src/build/flow/11_final.def"
gds   = "build/eco/trial/src/build/flow/prut_rcg.gds"

# ---------------------------------------------------------------- Frozen ---
# A metal-only change: the same cells in the same places, fill included,
# and the ports, pin shapes and order, outline and clock tree of the base.
[frozen]
start = "build/flow/11_final.def"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# ----------------------------------------------------------------- Goals ---
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2       # bit 0's net moves from LO to HI and the unused output's one-pin net takes LO; every other net keeps the base DEF's wiring line for line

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

# ----------------------------------------------------------------- Power ---
# The chip feeds each met5 strap at its west and east ends, 0.8 um inside the
# die, and nowhere between (flow/power_grid.tcl: VPWR from y 24.48 um, VGND
# from y 51.68 um, each every 54.4 um).
[power]
sources.VPWR = [
    ["met5", 0.80, 24.48], ["met5", 4746.86, 24.48], ["met5", 0.80, 78.88], ["met5", 4746.86, 78.88],
    ["met5", 0.80, 133.28], ["met5", 4746.86, 133.28], ["met5", 0.80, 187.68], ["met5", 4746.86, 187.68],
    ["met5", 0.80, 242.08], ["met5", 4746.86, 242.08], ["met5", 0.80, 296.48], ["met5", 4746.86, 296.48],
    ["met5", 0.80, 350.88], ["met5", 4746.86, 350.88], ["met5", 0.80, 405.28], ["met5", 4746.86, 405.28],
    ["met5", 0.80, 459.68], ["met5", 4746.86, 459.68], ["met5", 0.80, 514.08], ["met5", 4746.86, 514.08],
    ["met5", 0.80, 568.48], ["met5", 4746.86, 568.48], ["met5", 0.80, 622.88], ["met5", 4746.86, 622.88],
    ["met5", 0.80, 677.28], ["met5", 4746.86, 677.28], ["met5", 0.80, 731.68], ["met5", 4746.86, 731.68],
    ["met5", 0.80, 786.08], ["met5", 4746.86, 786.08], ["met5", 0.80, 840.48], ["met5", 4746.86, 840.48],
    ["met5", 0.80, 894.88], ["met5", 4746.86, 894.88], ["met5", 0.80, 949.28], ["met5", 4746.86, 949.28],
    ["met5", 0.80, 1003.68], ["met5", 4746.86, 1003.68], ["met5", 0.80, 1058.08], ["met5", 4746.86, 1058.08],
    ["met5", 0.80, 1112.48], ["met5", 4746.86, 1112.48], ["met5", 0.80, 1166.88], ["met5", 4746.86, 1166.88],
]
sources.VGND = [
    ["met5", 0.80, 51.68], ["met5", 4746.86, 51.68], ["met5", 0.80, 106.08], ["met5", 4746.86, 106.08],
    ["met5", 0.80, 160.48], ["met5", 4746.86, 160.48], ["met5", 0.80, 214.88], ["met5", 4746.86, 214.88],
    ["met5", 0.80, 269.28], ["met5", 4746.86, 269.28], ["met5", 0.80, 323.68], ["met5", 4746.86, 323.68],
    ["met5", 0.80, 378.08], ["met5", 4746.86, 378.08], ["met5", 0.80, 432.48], ["met5", 4746.86, 432.48],
    ["met5", 0.80, 486.88], ["met5", 4746.86, 486.88], ["met5", 0.80, 541.28], ["met5", 4746.86, 541.28],
    ["met5", 0.80, 595.68], ["met5", 4746.86, 595.68], ["met5", 0.80, 650.08], ["met5", 4746.86, 650.08],
    ["met5", 0.80, 704.48], ["met5", 4746.86, 704.48], ["met5", 0.80, 758.88], ["met5", 4746.86, 758.88],
    ["met5", 0.80, 813.28], ["met5", 4746.86, 813.28], ["met5", 0.80, 867.68], ["met5", 4746.86, 867.68],
    ["met5", 0.80, 922.08], ["met5", 4746.86, 922.08], ["met5", 0.80, 976.48], ["met5", 4746.86, 976.48],
    ["met5", 0.80, 1030.88], ["met5", 4746.86, 1030.88], ["met5", 0.80, 1085.28], ["met5", 4746.86, 1085.28],
    ["met5", 0.80, 1139.68], ["met5", 4746.86, 1139.68],
]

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

# ---------------------------------------------------------------- Faults ---
# The crossing entry of scheme "other" rests on registers that keep their
# reset value after a pin release. The release checker of the testbench
# (make bench) must catch a stretch counter that counts from the first edge.
[[fault]]
patch   = "tests/cases/reset_release_early.patch"
command = "make bench-4state-tx_reset"
says    = "after clock edge 1 of the release"

# ------------------------------------------------------------- Crossings ---
# The schemes of the specification's crossing table (section 9). The test
# modes' reset entry comes first, because it leaves out the main mode.
[[crossing]]
scheme = "other"
from   = ["tx_rst_n", "rx_rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode a multiplexer bypasses each reset synchronizer and the tester drives the internal reset straight from the pin, releasing it only between shifts and captures while the clocks stand (specification section 3.2); the constraints bound these paths by set_max_delay"

[[crossing]]
scheme = "other"
from   = ["tx_rst_n", "rx_rst_n", "ring_rst_n"]
to     = ["u_tx_reset.count_q", "u_tx_reset.release_q", "u_tx_reset.in_reset_q",
          "u_rx_reset.count_q", "u_rx_reset.release_q", "u_rx_reset.in_reset_q",
          "u_ring_reset.count_q", "u_ring_reset.release_q", "u_ring_reset.in_reset_q",
          "u_tx_occ.occ_count_q", "u_tx_occ.occ_enable_q", "u_tx_occ.occ_trigger_last_q",
          "u_rx_occ.occ_count_q", "u_rx_occ.occ_enable_q", "u_rx_occ.occ_trigger_last_q"]
modes  = ["func"]
reason = "registers cleared with the pin whose next state equals their reset value for at least the first cycle after the release: the stretch counter, release and in-reset registers wait for the synchronizer's second stage, and the clock controller's registers for its mode synchronizers, which reset to test mode (specification section 3.2), so a release near a clock edge cannot change them"

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n", "rx_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin clears its domain's reset synchronizer, which releases the internal reset through two stages and a stretch counter (specification section 3.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["scan_clk"]
to     = ["u_tx_occ.u_occ_trigger_sync.stage1_q", "u_rx_occ.u_occ_trigger_sync.stage1_q"]
reason = "capture trigger: each clock controller samples scan_clk in a two-stage synchronizer on its functional clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_tx_sender.req_toggle_q", "u_ring.u_rx_sender.req_toggle_q",
          "u_tx.u_write.ack_q", "u_rx.u_write.ack_q"]
reason = "posted write request and acknowledge toggles, one bit each way"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx.u_status.toggle_q", "u_rx.u_status.toggle_q",
          "u_ring.u_tx_snapshot.ack_q", "u_ring.u_rx_snapshot.ack_q",
          "u_tx.u_reference.toggle_q"]
reason = "status snapshot and epoch reference toggles with their acknowledges, one bit each way"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_reset.in_reset_q", "u_rx_reset.in_reset_q", "u_ring_reset.in_reset_q"]
reason = "in-reset flags, level signals that stay set for at least 400 ns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_command.wr_gray_q", "u_tx.u_fetch.read_gray_q", "u_rx.u_range.count_gray_q"]
reason = "Gray-coded command pointers and range-log count, one bit changing per step; a reset of the source clears every bit at once, so the receiver takes them through three stages, one more than the source's in-reset flag, and holds them at zero while that flag is set (specification section 9)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx.u_control.frame_gray_q", "u_tx.u_control.frame_q[23]"]
to     = ["u_rx.u_sequencer.u_frame_sync.stage1_q"]
reason = "Gray-coded frame count, one bit changing per step and steps at least one tx_clk cycle apart (a frame apart except where the first epoch of a start shortens a frame), with the skew between bits bounded below a tx_clk period, so each sample is a count it held; a tx reset clears every bit at once, and the receive side marks ranges invalid from the synchronized tx in-reset flag until a reference arrives after the reset; the receive side takes it with each accepted sample; the top bit is the same in Gray and binary, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx.u_reference.stale_q"]
to     = ["u_rx.u_range.u_stale_sync.stage1_q"]
reason = "per-channel stale marks, levels that are read bit by bit and stay set from the event until a reference captured after it is sent, at least a frame later; each passes one stage fewer than the reference toggle, so the receive side sees a mark fall before it takes the reference that cleared it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx.u_writer.dump_bank_q"]
reason = "one bank bit per channel, each changing once per dump and read on its own"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_tx_sender.req_data_q", "u_ring.u_tx_sender.g_addr[*].g_held.held_q",
          "u_ring.u_rx_sender.req_data_q", "u_ring.u_rx_sender.g_addr[*].g_held.held_q"]
reason = "posted write address and data, registers without reset that load only when the ring accepts a write, which it does only after the previous acknowledge has returned, so they hold through a ring reset; taken by the receiver on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_tx.u_status.enables_q", "u_tx.u_status.misaligned_q",
          "u_tx.u_status.ref_valid_q", "u_tx.u_status.running_q",
          "u_rx.u_status.data_q"]
reason = "status snapshot words, registers without reset that load only once the ring has acknowledged the last word and never while their side is in reset, so they hold through a tx or rx reset; taken into the ring's shadow on the synchronized snapshot toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_tx.u_reference.frame_q", "u_tx.u_reference.gen_channel[*].phase_q",
          "u_tx.u_reference.channel_ok_q"]
reason = "epoch reference frame, phases and per-channel valid bits, loaded during the epoch frame or, for the valid bits, on the edge that flips the toggle, held until the next epoch frame at least 8 frames later, and taken by the range unit on its synchronized edge"

