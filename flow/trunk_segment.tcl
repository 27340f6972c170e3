# ----------------------------------------------------------------------------
# trunk_segment.tcl
# Extracted delay of one clock trunk segment at ss
# ----------------------------------------------------------------------------
# Writes runs/trunk_segment.rst, whose figures come from this script alone.

source [file join [file dirname [info script]] setup.tcl]
set work $flow_dir/trunk
file mkdir $work

# ---------------------------------------------------------------- Netlist ---
# One chain of four clkinv_16 stages, 1.2 mm apart, for each met3 rule. The
# middle segment (stage 1 input to stage 2 input) is timed, so that its input
# slew is that of a trunk stage.
set spacing 1200.0
set stages 4
set rules {double single}
set rule_width(double) 2
set rule_width(single) 1
set netlist [open $work/trunk_segment.v w]
puts $netlist "module trunk_segment ([join [lmap rule $rules { list input ${rule}_in, output ${rule}_out }] {, }]);"
foreach rule $rules {
    for {set stage 0} {$stage <= $stages} {incr stage} { puts $netlist "  wire ${rule}_$stage;" }
    puts $netlist "  assign ${rule}_0 = ${rule}_in;"
    for {set stage 0} {$stage < $stages} {incr stage} {
        puts $netlist "  sky130_fd_sc_hd__clkinv_16 ${rule}_stage_$stage (.A(${rule}_$stage), .Y(${rule}_[expr {$stage + 1}]));"
    }
    puts $netlist "  assign ${rule}_out = ${rule}_$stages;"
}
puts $netlist "endmodule"
close $netlist

read_verilog $work/trunk_segment.v
link_design trunk_segment

# -------------------------------------------------------------- Floorplan ---
# The core is tall enough for two met5 straps, so that the grid is that of
# the block.
set die_width [expr {($stages - 1) * $spacing + 80.0}]
initialize_floorplan -site unithd -die_area [list 0 0 $die_width 163.2] \
    -core_area [list 10.12 10.88 [expr {$die_width - 10.12}] 152.32]
source $platform/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_y(double) 51.68
set row_y(single) 106.08
foreach rule $rules {
    for {set stage 0} {$stage < $stages} {incr stage} {
        set inst [$block findInst ${rule}_stage_$stage]
        $inst setLocation [expr {round((30.36 + $stage * $spacing) * $dbu)}] [expr {round($row_y($rule) * $dbu)}]
        $inst setPlacementStatus FIRM
    }
    set pin_y [expr {$row_y($rule) + 1.36}]
    place_pin -pin_name ${rule}_in  -layer met3 -location [list 0 $pin_y] -force_to_die_boundary
    place_pin -pin_name ${rule}_out -layer met3 -location [list $die_width $pin_y] -force_to_die_boundary
}

# ------------------------------------------------------------- Power grid ---
# The block's core grid: met1 rails, met4 straps joined to them by via
# stacks, and met5 straps
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VPWR -ground VGND

define_pdn_grid -name core -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 54.40 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
pdngen

# ------------------------------------------------------------------ Route ---
# Both rules space met3 at twice the minimum. The double rule also doubles
# its width.
set trunk_nets {}
foreach rule $rules {
    create_ndr -name $rule -width "met3 *$rule_width($rule)" -spacing {met3 *2}
    for {set stage 1} {$stage < $stages} {incr stage} {
        assign_ndr -ndr $rule -net ${rule}_$stage
        lappend trunk_nets [get_nets ${rule}_$stage]
    }
}
set_net_routing -layers met3 $trunk_nets
set_routing_layers -signal met1-met4
global_route
detailed_route -verbose 0

# ----------------------------------------------------------------- Timing ---
# Slow corner with the maximum RC rules and the 5% late derate
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay  1.05
create_clock -name virtual -period 12.218
foreach rule $rules {
    set_input_transition 0.15 [get_ports ${rule}_in]
    set_load 0.010 [get_ports ${rule}_out]
    set_input_delay 0 -clock virtual [get_ports ${rule}_in]
    set_output_delay 0 -clock virtual [get_ports ${rule}_out]
}
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre -for_timing

proc arrival {pin edge} {
    with_output_to_variable text {
        report_checks -${edge}_through [get_pins $pin] -path_delay max -format full -fields input_pin -digits 4 -no_line_splits
    }
    foreach line [split $text \n] {
        if {[regexp "^\\s*\\S+\\s+(\\S+)\\s+\[\\^v\]\\s+$pin\\s" $line -> time]} { return $time }
    }
    error "no arrival at $pin"
}

set rows {}
set wires {}
foreach rule $rules {
    foreach edge {rise fall} {
        set start [arrival ${rule}_stage_1/A $edge]
        set end   [arrival ${rule}_stage_2/A [expr {$edge eq "rise" ? "fall" : "rise"}]]
        set delay [expr {$end - $start}]
        lappend rows $rule $edge $delay [expr {$delay / ($spacing / 1000.0)}]
    }
    with_output_to_variable net_report { report_net -digits 4 ${rule}_2 }
    regexp {Wire capacitance: ([0-9.]+)} $net_report -> capacitance
    set wire [[$block findNet ${rule}_2] getWire]
    set length [expr {[$wire getLength] / double($dbu)}]
    lappend wires $rule $length $capacitance
}

# ----------------------------------------------------------------- Record ---
set budget 0.30
set record [open runs/trunk_segment.rst w]
puts $record ".. ----------------------------------------------------------------------------
.. trunk_segment.rst
.. Extracted delay of one clock trunk segment
.. ----------------------------------------------------------------------------
.. Generated by flow/trunk_segment.tcl (make trunk-segment). Do not edit.

======================
Clock trunk segment
======================

1 Segment
=========

A clock trunk stage is a sky130_fd_sc_hd__clkinv_16 that drives [format %.0f $spacing] um of
met3 into the next clkinv_16. For each met3 rule, four stages were placed
[format %.0f $spacing] um apart under the block's core power grid, routed, and extracted
with the sky130A maximum RC rules. The second segment, from the input of
stage 1 to the input of stage 2, was timed at ss, 1.60 V, 100 C with the 5%
late derate, so that its input slew is that of a trunk stage. Both rules
space met3 at twice the minimum. The double rule also doubles the width.

2 Delay
=======

The delay of the segment for each rule and edge at the input of stage 1 is
listed below against the clock budget of 0.30 ns per mm of trunk.

====== ============ =========== ============ =============
Rule   Input edge   Delay (ns)  Per mm (ns)  Within budget
====== ============ =========== ============ ============="
foreach {rule edge delay per_mm} $rows {
    puts $record [format "%-6s %-12s %-11.3f %-12.3f %s" $rule $edge $delay $per_mm [expr {$per_mm <= $budget ? "yes" : "no"}]]
}
puts $record "====== ============ =========== ============ =============

3 Wire
======

The routed wire of the timed segment is listed below for each rule.

====== =========== =================
Rule   Length (um) Capacitance (pF)
====== =========== ================="
foreach {rule length capacitance} $wires {
    puts $record [format "%-6s %-11.0f %s" $rule $length $capacitance]
}
puts $record "====== =========== ================="
close $record

foreach {rule edge delay per_mm} $rows {
    puts [format "Trunk segment, %s rule, %s at stage 1: %.3f ns, %.3f ns/mm" $rule $edge $delay $per_mm]
}
