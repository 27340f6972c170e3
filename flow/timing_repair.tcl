# ----------------------------------------------------------------------------
# timing_repair.tcl
# Setup and hold repair on the clock tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage_modes 7_clock

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*}
estimate_parasitics -placement

puts "Before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------- Repair ---
# All three modes at ss and ff. Hold gets 0.15 ns in hand at ff, where the
# estimates take the maximum RC rules and the final wires the minimum ones.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.15

# ------------------------------------------------------------- Legalize ---
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "After repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_stage 8_repair
