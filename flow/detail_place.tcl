# ----------------------------------------------------------------------------
# detail_place.tcl
# Port buffers, electrical repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage 5_stitch

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*}
estimate_parasitics -placement

# ---------------------------------------------------------------- Repair ---
buffer_ports -inputs -outputs

# test_mode, scan_en and the scan inputs are under case analysis in the
# functional constraints, which repair leaves unbuffered without -case_ports.
# scan_en reaches every scan flop.
repair_design -case_ports

repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# ------------------------------------------------------------- Legalize ---
# A tie cell that abuts some cells breaks the kit's npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_stage 6_detail
