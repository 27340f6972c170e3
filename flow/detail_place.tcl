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

# ------------------------------------------------------------ Scan outputs ---
# buffer_ports passes the scan outputs by, because the functional constraints
# hold them under case analysis. Each gets a named buffer beside its pin.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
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
