# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by domain and location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] registers.tcl]
read_stage 4_place

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set max_length 500

# --------------------------------------------------------------- Registers ---
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }

foreach domain {tx rx ring} { set flops($domain) {} }
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} continue
    set domain [clock_domain [clock_pin $inst]]
    if {$domain ni {tx rx ring}} {
        error "scan flop [$inst getName] is clocked from '$domain', not from a clock controller or the ring multiplexer"
    }
    lassign [$inst getLocation] x y
    lappend flops($domain) [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# ---------------------------------------------------------- Chains by domain ---
# Each domain gets the chains that its length needs, and the rest go one at a
# time to the domain with the longest chains.
foreach domain {tx rx ring} {
    set count [llength $flops($domain)]
    set chains($domain) [expr {max(1, ($count + $max_length - 1) / $max_length)}]
}
while {$chains(tx) + $chains(rx) + $chains(ring) < $chain_count} {
    set longest tx
    foreach domain {rx ring} {
        if {[llength $flops($domain)] / double($chains($domain)) >
            [llength $flops($longest)] / double($chains($longest))} { set longest $domain }
    }
    incr chains($longest)
}
if {$chains(tx) + $chains(rx) + $chains(ring) > $chain_count} {
    error "the registers need [expr {$chains(tx) + $chains(rx) + $chains(ring)}] chains of $max_length, and the block has $chain_count"
}

# No chain may cross the macro row, where every wire has to find a channel.
# Each domain's flops are walked south of the row from west to east and then
# north of it from east to west, in 50 um columns taken up and down in turn,
# and the walk is cut into the domain's chains. Only the chain that holds the
# turn at the east end crosses the row.
set row_low  1e12
set row_high 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_c* [$inst getName]]} continue
    set box [$inst getBBox]
    set row_low  [expr {min($row_low, [$box yMin] / double($dbu))}]
    set row_high [expr {max($row_high, [$box yMax] / double($dbu))}]
}
set row_middle [expr {($row_low + $row_high) / 2}]

set column_width 50.0
set order {}
foreach domain {tx rx ring} {
    set keyed {}
    foreach flop $flops($domain) {
        lassign $flop inst x y
        set side [expr {$y > $row_middle}]
        set column [expr {int($x / $column_width)}]
        if {$side} { set column [expr {-$column}] }
        set along [expr {($column % 2) ? -$y : $y}]
        lappend keyed [list $inst $side $column $along]
    }
    set walk {}
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 $keyed]]] {
        lappend walk [lindex $flop 0]
    }
    set total [llength $walk]
    for {set chain 0} {$chain < $chains($domain)} {incr chain} {
        set first [expr {$chain * $total / $chains($domain)}]
        set last  [expr {($chain + 1) * $total / $chains($domain) - 1}]
        lappend order [list $domain [lrange $walk $first $last]]
    }
}

# ------------------------------------------------------------------ Stitch ---
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# The scan-out gate of a chain drives its port, and the chain's last flop
# takes over the gate input that a tie cell holds low.
proc scan_out_input {index} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {![$input isInputSignal]} continue
            set source [$input getNet]
            if {$source eq "NULL"} { return $input }
            foreach driver [$source getITerms] {
                if {[$driver isOutputSignal] &&
                    [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} {
                    return $input
                }
            }
        }
    }
    error "scan_out\[$index\] has no gate with a tied input"
}

set report [open $flow_dir/scan_chains.tsv w]
puts $report "# chain\tdomain\tlength\tfirst\tlast"
set listing [open $flow_dir/scan_chains.lst w]

set index 0
foreach chain $order {
    lassign $chain domain walk

    # A chain never ends on the first stage of a synchronizer
    set end [expr {[llength $walk] - 1}]
    while {$end > 0 && [is_sync_first_stage [lindex $walk $end]]} { incr end -1 }
    set walk [concat [lreplace $walk $end $end] [list [lindex $walk $end]]]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $walk {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $inst]
        puts $listing "$index [$inst getName]"
    }
    set gate_input [scan_out_input $index]
    $gate_input disconnect
    $gate_input connect $previous

    puts $report [format "%d\t%s\t%d\t%s\t%s" $index $domain [llength $walk] \
        [[lindex $walk 0] getName] [[lindex $walk end] getName]]
    incr index
}
close $report
close $listing

# Tie cells that fed only the scan-out gates
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { incr loads [expr {[llength [$net getITerms]] - 1}] }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

puts "Scan chains: $chains(tx) tx, $chains(rx) rx, $chains(ring) ring for\
    [llength $flops(tx)], [llength $flops(rx)], [llength $flops(ring)] flops"

write_stage 5_stitch
