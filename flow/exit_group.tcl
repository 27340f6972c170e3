# ----------------------------------------------------------------------------
# exit_group.tcl
# Region that keeps the ring exit register by its east pins
# ----------------------------------------------------------------------------

# The ring exit register drives ring_out_* straight to the east pins. Left to
# the placer it stood with the ring stations at the west end, 3,516 um from
# its pins, so the clock-to-output arc of the views depended on the repair
# chain along the north band. The region holds it beside its pins, and its
# data inputs, which have most of the 50 ns period, cross the block instead.
set exit_block [ord::get_db_block]
set exit_dbu   [$exit_block getDefUnits]
set exit_core  [$exit_block getCoreArea]
set exit_depth 40.0
set exit_margin 6.0

set exit_flops {}
foreach inst [$exit_block getInsts] {
    if {[string match u_ring.flit_exit_q* [$inst getName]]} { lappend exit_flops $inst }
}

set exit_low  1e12
set exit_high -1e12
foreach bterm [$exit_block getBTerms] {
    if {![string match ring_out_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set exit_low  [expr {min($exit_low, [$box yMin])}]
        set exit_high [expr {max($exit_high, [$box yMax])}]
    }
}
if {$exit_high < $exit_low} { error "no ring_out pin is placed" }
set exit_pins [llength [lsearch -all -glob [lmap bterm [$exit_block getBTerms] { $bterm getName }] ring_out_*]]
if {[llength $exit_flops] != $exit_pins} {
    error "found [llength $exit_flops] ring exit registers for $exit_pins ring_out pins"
}

set exit_x1 [$exit_core xMax]
set exit_x0 [expr {$exit_x1 - round($exit_depth * $exit_dbu)}]
set exit_y0 [expr {$exit_low - round($exit_margin * $exit_dbu)}]
set exit_y1 [expr {min([$exit_core yMax], $exit_high + round($exit_margin * $exit_dbu))}]

set exit_region [odb::dbRegion_create $exit_block ring_exit]
$exit_region setRegionType INCLUSIVE
odb::dbBox_create $exit_region $exit_x0 $exit_y0 $exit_x1 $exit_y1
set exit_group [odb::dbGroup_create $exit_region ring_exit]
foreach flop $exit_flops { $exit_group addInst $flop }
puts [format "Ring exit group: %d flops, box %.2f %.2f %.2f %.2f" [llength $exit_flops] \
    [expr {double($exit_x0) / $exit_dbu}] [expr {double($exit_y0) / $exit_dbu}] \
    [expr {double($exit_x1) / $exit_dbu}] [expr {double($exit_y1) / $exit_dbu}]]
