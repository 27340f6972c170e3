# ----------------------------------------------------------------------------
# detail_route.tcl
# Detailed route of the global routes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage_modes 9_groute

set_routing_layers -signal met1-met4 -clock met3-met4

file mkdir $flow_dir/reports
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $flow_dir/reports/10_route_drc.rpt -verbose 1

# Any violation that the router leaves stops the step
set report [open $flow_dir/reports/10_route_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
if {$violations} { error "detailed route leaves $violations violations, see $flow_dir/reports/10_route_drc.rpt" }

check_wiring
check_antennas

write_stage 10_route
