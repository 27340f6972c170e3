# ----------------------------------------------------------------------------
# global_place.tcl
# Global placement and pin placement by the cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_grid

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*}

# ------------------------------------------------------------ SRAM ports ---
# The regions hold through every later legalization, so the port registers
# stay beside their pins to the end of the flow.
source [file join [file dirname [info script]] sram_groups.tcl]
source [file join [file dirname [info script]] exit_group.tcl]

# ----------------------------------------------------------------- Pins ---
# A first placement without the pins tells place_pins where the logic of
# each port lies along its edge.
global_placement -skip_io -density 0.50
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20

# ------------------------------------------------------------ Placement ---
# The cells fill about a fifth of the free rows. A target density of one half
# keeps each unit together next to its macros and pins, which leaves the east
# margin mostly empty.
global_placement -timing_driven -density 0.50

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# ---------------------------------------------------------------- Spares ---
# Spare groups go in after the timing-driven placement, so that they take
# their place from the registers, and before the stitch, which chains their
# flops with the others. The placement is legalized first: global placement
# can leave a register over a macro (one receive register stood inside
# u_code_ram1 once the ring exit region was added), where no spare group
# site reaches it.
set_placement_padding -masters {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__conb_1} -left 1 -right 1
detailed_placement
source [file join [file dirname [info script]] spares.tcl]

write_stage 4_place
