# ----------------------------------------------------------------------------
# route_estimate.tcl
# Global route of the placement for a congestion estimate
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage 6_detail

set_routing_layers -signal met1-met4 -clock met3-met4

# Share of each layer kept back for the detailed router's pin access, as in
# the global route step
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.10

file mkdir $flow_dir/reports
global_route -allow_congestion -congestion_report_file $flow_dir/reports/6_detail_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
