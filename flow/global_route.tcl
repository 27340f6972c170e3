# ----------------------------------------------------------------------------
# global_route.tcl
# Global route, antenna repair and timing on routes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage_modes 8_repair

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*}

# Share of each layer kept back for the detailed router's pin access
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15

# --------------------------------------------------------------- Route ---
# Overflow stops the step
file mkdir $flow_dir/reports
global_route -congestion_report_file $flow_dir/reports/9_groute_congestion.rpt -verbose

# ------------------------------------------------------------- Hold repair ---
# Hold is repaired again on the routes' parasitics, with a smaller margin
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 0.10
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental

# --------------------------------------------------------------- Antennas ---
# The SRAM inputs carry a gate area in the run-time LEF copy, so nets into
# them are judged too.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
check_antennas

write_stage 9_groute
