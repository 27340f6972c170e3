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
report_scenes

# ----------------------------------------------------------------- Repair ---
# All three modes at ss and ff. Slew keeps 5% in hand for the routed wires,
# which took one SRAM data pin past the limit. Hold gets 0.15 ns in hand at
# ff, where the estimates take the maximum RC rules and the final wires the
# minimum ones.
# test_mode and scan_en are constants in every mode, which hides their nets
# from slew repair, while sign-off judges their slew too. Their nets are
# repaired with the constants lifted.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0.05

# Hold is repaired in each mode in turn. In shift mode the crossings between
# domains become paths of scan_clk, and a single pass left them short.
foreach mode $modes {
    set_mode $mode
    repair_timing -hold -hold_margin 0.15
}
set_mode func

# ------------------------------------------------------------- Legalize ---
set_placement_padding -masters {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__conb_1} -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "After repair:"
report_scenes
report_design_area

write_stage 8_repair
