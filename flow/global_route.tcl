# ----------------------------------------------------------------------------
# global_route.tcl
# Global route, antenna repair and timing on routes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage_modes 8_repair

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*}

# Share of each layer kept back for the detailed router's pin access, set in
# this step only because the placer reads them too. The first layout kept
# back 0.45, 0.35, 0.20 and 0.15 and its detailed route finished clean at an
# overflow of 323. With shares down to 0.25, 0.30, 0.00 and 0.15 the route
# still ended with 6 to 24 single tracks over, all on edges with free tracks
# (GRT-9010), at the side pins of the channels. met3 carries no cell pins.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.10

# --------------------------------------------------------------- Route ---
# Overflow stops the step. The router only reports it, so the congestion
# report is read back.
file mkdir $flow_dir/reports
set congestion_report $flow_dir/reports/9_groute_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
set overflows 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set overflows [regexp -all {violation type:} [read $report]]
    close $report
}
if {$overflows} { error "global route overflows in $overflows gcells, see $congestion_report" }

# ------------------------------------------------------------- Hold repair ---
# Slew and hold are repaired again on the routes' parasitics, hold in each
# mode and with a smaller margin
estimate_parasitics -global_routing
global_route -start_incremental
# test_mode and scan_en are constants in every mode, which hides their nets
# from slew repair, while sign-off judges their slew too. Their nets are
# repaired with the constants lifted. The slew keeps 10% in hand here: with
# 5%, a scan_en branch that crosses the macro row to u_code_ram3's read
# registers came to 1.08 ns at ss on the extracted wires, against 1 ns.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach mode $modes {
    set_mode $mode
    repair_timing -hold -hold_margin 0.10
}
set_mode func
set_placement_padding -masters {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__conb_1} -left 1 -right 1
detailed_placement
global_route -end_incremental

# --------------------------------------------------------------- Antennas ---
# The SRAM inputs carry a gate area in the run-time LEF copy, so nets into
# them are judged too.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_scenes
check_antennas

write_stage 9_groute
