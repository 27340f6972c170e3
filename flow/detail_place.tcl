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

# ------------------------------------------------------------ Clock selects ---
# The clock controllers' scan_en loads, the multiplexer select and the first
# stage of the scan_en synchronizer, get a net of their own from a buffer at
# the pin, held through repair. On the flop tree of scan_en the receive
# select came 14.7 ns after the pin, later than the 12 ns that the tester
# keeps between a scan_en change and the next rise of scan_clk. The clock
# tree step lays its repeaters along the scan_clk runs.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set scan_en_port [$block findBTerm scan_en]
set selects {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_[tr]x_occ.u_clock_mux.u_cell} $name]} { lappend selects [$inst findITerm S] }
    if {[string match {u_[tr]x_occ.u_occ_scan_en_sync.*stage1*} $name]} { lappend selects [$inst findITerm D] }
}
if {[llength $selects] != 4} { error "clock selects: found [llength $selects] scan_en loads in the clock controllers, not 4" }
set pin [[lindex [$scan_en_port getBPins] 0] getBBox]
set select_net [odb::dbNet_create $block scan_en_clock_select]
set select_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] scan_en_clock_select_buffer]
$select_buffer setLocation [expr {[$core xMin] + 4 * $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
$select_buffer setPlacementStatus PLACED
[$select_buffer findITerm A] connect [$scan_en_port getNet]
[$select_buffer findITerm X] connect $select_net
foreach iterm $selects {
    $iterm disconnect
    $iterm connect $select_net
}
set_dont_touch [list [$select_buffer getName] [$select_net getName]]
global_connect
puts "Clock selects: [llength $selects] scan_en loads on their own net"

# test_mode, scan_en and the scan inputs are under case analysis in the
# functional constraints, which repair leaves unbuffered without -case_ports.
# scan_en reaches every scan flop.
repair_design -case_ports

repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# ------------------------------------------------------------ Scan outputs ---
# buffer_ports passes the scan outputs by, because the functional constraints
# hold them under case analysis. Each gets a named buffer beside its pin.
set index 0
while {[set port [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {max([$pin xMin], [$core xMin]) / double($dbu) + 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$port getNet] getName] \
        -location [list $x $y] -buffer_name scan_out_buffer_$index -net_name scan_out_$index]
    if {[catch {$buffer getName}]} { set buffer [$block findInst [get_full_name $buffer]] }
    $buffer rename scan_out_buffer_$index
    incr index
}

# ------------------------------------------------------------- Scan inputs ---
# Repair buffers a scan input only when its wire is too long for its slew, and
# a chain whose first flop stands beside the pin would meet the port with no
# buffer. Every scan input that reaches a flop straight gets a named buffer
# beside its pin.
set index 0
set buffered 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$port getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match sky130_fd_sc_hd__buf_* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
    }
    if {$direct} {
        set pin [[lindex [$port getBPins] 0] getBBox]
        set x [expr {max([$pin xMin], [$core xMin]) / double($dbu) + 2.0}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
            -location [list $x $y] -buffer_name scan_in_buffer_$index -net_name scan_in_$index]
        if {[catch {$buffer getName}]} { set buffer [$block findInst [get_full_name $buffer]] }
        $buffer rename scan_in_buffer_$index
        incr buffered
    }
    incr index
}
puts "Scan inputs: $buffered of $index buffered beside their pins"

# --------------------------------------------------------------- Macro ties ---
# One tie cell for each macro and value, moved out of the pin-face blockage
# on the side away from the macro, so that the rows along the pins stay free
# for their wires.
proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set output [tie_output $inst]
    if {$output eq ""} continue
    set macro ""
    foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro [[$iterm getInst] getName] }
    }
    if {$macro eq ""} continue
    set key "$macro/[[$output getMTerm] getName]"
    if {![info exists macro_tie($key)]} {
        set macro_tie($key) $inst
        continue
    }
    set kept [[tie_output $macro_tie($key)] getNet]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

foreach key [array names macro_tie] {
    set inst $macro_tie($key)
    set macro [[$block findInst [lindex [split $key /] 0]] getBBox]
    set height [[$inst getMaster] getHeight]
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
            [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
        if {[$area yMin] >= [$macro yMax]} {
            $inst setLocation [$box xMin] [expr {[$area yMax] + $height}]
        } else {
            $inst setLocation [$box xMin] [expr {[$area yMin] - 2 * $height}]
        }
        set box [$inst getBBox]
    }
}
puts "Macro ties: [array size macro_tie] kept"

# ------------------------------------------------------------- Legalize ---
# The npc shapes of tie cells and of and2_0 leave a notch narrower than the
# kit's npc.2 spacing against some neighbours, either way round, so both
# masters keep one site free on each side (scripts/npc_neighbours.py).
set_placement_padding -masters {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__conb_1} -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_stage 6_detail
