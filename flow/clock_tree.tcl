# ----------------------------------------------------------------------------
# clock_tree.tcl
# Clock trunks, leaf trees and tap padding
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] registers.tcl]
read_stage 6_detail
set_extraction_rules_file $rules_dir/rules.openrcx.sky130A.max.calibre

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
# Trunk and run stages are inv_16. Against clkinv_16 it has less input
# capacitance (0.034 pF against 0.038) and a lower output resistance at ss,
# and a rise and fall together take 6% less. On the placement it took 0.13 to
# 0.2 ns off the latest sink of each fast domain.
set trunk_inverter sky130_fd_sc_hd__inv_16

# Taps stand at most tap_width apart. The receive trunk of the ungated
# registers spans 4.1 mm once the code memories' read registers stand at
# their faces, and at 450 um it got 16 taps, four on each branch inverter.
# At 520 um every trunk has 8, and the latest sink came 0.04 ns earlier.
set tap_width 520.0
set split_limit 800
set band_reach 300.0
set trunk_nets {}
set taps {}
set run_taps {}
set run_nets {}

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# ----------------------------------------------------------- Trunk stages ---
proc add_cell {master name x y input output_pin} {
    set block [ord::get_db_block]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_cell]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm $output_pin] connect $output
    return $output
}

proc add_inverter {name x y input} { add_cell $::trunk_inverter $name $x $y $input Y }

# Moves every load of a net onto the output of a new cell placed at x y
proc buffer_net {name net x y {master sky130_fd_sc_hd__clkbuf_16} {output_pin X}} {
    set loads [loads_of $net]
    set output [add_cell $master $name $x $y $net $output_pin]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

# ----------------------------------------------------------------- Trunk ---
# A trunk is laid along one row of the domain. A clkinv_8 at the clock
# controller, all that the gate or multiplexer ahead of it drives, feeds an
# inverter for each half of the span. Each of these drives a node a quarter
# of the span out, where an inverter for each side of the node drives the
# taps of that side, at most tap_width apart. Each sink moves to the tap
# whose share of the span holds it.
# A controller that stands more than feed_reach from the centre of the span
# drives the trunk through an inverter, and the pair of half inverters stands
# halfway between it and the farther node, so that the run to the latest taps
# is shared evenly between the two stages. With the pair at the centre, the
# feed drove 1.5 mm and its slow edge cost the next stage 0.2 ns.
# Every driver has a wire to one side of its own. A trunk of forks, each
# stage driving both sides, spent 0.43 ns in the root and up to 0.68 ns in
# the stage that drove four taps.
proc build_trunk {name source sinks x y {banks {}}} {
    set xs [lmap iterm $sinks { lindex [pin_centre $iterm] 0 }]
    foreach bank $banks { lappend xs [dict get $bank x] }
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set span [expr {max($east - $west, 1.0)}]
    set count [expr {1 << max(2, int(ceil(log($span / $::tap_width) / log(2))))}]
    set share [expr {$span / $count}]
    puts [format "Trunk %s: %d sinks, %.0f to %.0f um at y %.0f, %d taps %.0f um apart" \
        $name [llength $sinks] $west $east $y $count $share]

    set centre [expr {($west + $east) / 2}]
    set split_x $x
    if {abs($centre - $x) > $::feed_reach} {
        set first [add_inverter ${name}_0 $x $y $source]
        set far [expr {$x < $centre ? $centre + $span / 4 : $centre - $span / 4}]
        set split_x [expr {($x + $far) / 2}]
        puts [format "Trunk %s: fed from %.0f, halves split at %.0f" $name $x $split_x]
    } else {
        set first [add_cell sky130_fd_sc_hd__clkinv_8 ${name}_0 $x $y $source Y]
    }
    lappend ::trunk_nets $first
    set nodes {}
    foreach {side sign offset} {w -1 2.76 e 1 8.28} {
        set root [add_inverter ${name}_0$side [expr {$split_x + $offset}] $y $first]
        lappend ::trunk_nets $root
        set node [expr {($west + $east) / 2 + $sign * $span / 4}]
        foreach {half step} {w -1 e 1} {
            set branch [add_inverter ${name}_0$side$half [expr {$node + 2.76 * $step}] $y $root]
            lappend ::trunk_nets $branch
            for {set index 0} {$index < $count / 4} {incr index} {
                set position [expr {$node + $step * ($index + 0.5) * $share}]
                set label ${name}_0$side$half$index
                lappend nodes [list $label $position [add_inverter $label $position $y $branch]]
            }
        }
    }
    set ordered [lsort -real -index 1 $nodes]

    # Sinks across the macro row from the trunk get a tap of their own on the
    # same driver. It stands beside the trunk tap and drives the run across
    # the row itself, so that this run (1.3 mm on one stage of the receive
    # trunk) loads the tap and not the trunk.
    foreach iterm $sinks {
        lassign [pin_centre $iterm] x sink_y
        set index [expr {min($count - 1, max(0, int(($x - $west) / $share)))}]
        set side [expr {abs($sink_y - $y) > $::band_reach ? "across" : "along"}]
        lappend group($index,$side) $iterm
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $ordered $index] label x tap
        set driver [[$::block findInst ${label}_cell] findITerm A]
        if {[info exists group($index,across)]} {
            set across [add_inverter ${label}x [expr {$x + 5.52}] $y [$driver getNet]]
            if {![build_across_run ${label}x $across $group($index,across)]} {
                foreach iterm $group($index,across) {
                    $iterm disconnect
                    $iterm connect $across
                }
            }
            lappend ::taps $across $name
        }

        # A tap of more than split_limit sinks is split by x into parts of at
        # most that many, each with an inverter of its own on the same driver,
        # placed across the tap's share of the trunk. On the placement, leaf
        # trees of 870 to 1,340 sinks took 0.69 to 0.88 ns, and those of 240
        # to 763 sinks 0.49 to 0.79 ns.
        if {[info exists group($index,along)]} {
            set along $group($index,along)
            set parts [expr {([llength $along] + $::split_limit - 1) / $::split_limit}]
            if {$parts > 1} {
                set along [lsort -real -index 0 [lmap iterm $along { list [lindex [pin_centre $iterm] 0] $iterm }]]
                set size [expr {([llength $along] + $parts - 1) / $parts}]
                for {set part 1} {$part < $parts} {incr part} {
                    set part_x [expr {$x - $share / 2 + ($part + 0.5) * $share / $parts}]
                    set part_tap [add_inverter ${label}s$part $part_x $y [$driver getNet]]
                    foreach item [lrange $along [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
                        set iterm [lindex $item 1]
                        $iterm disconnect
                        $iterm connect $part_tap
                    }
                    lappend ::taps $part_tap $name
                }
                [$::block findInst ${label}_cell] setLocation [dbu [expr {$x - $share / 2 + 0.5 * $share / $parts}]] [dbu $y]
                set along [lmap item [lrange $along 0 [expr {$size - 1}]] { lindex $item 1 }]
            }
            foreach iterm $along {
                $iterm disconnect
                $iterm connect $tap
            }
            lappend ::taps $tap $name
        } else {
            set inst [$::block findInst ${label}_cell]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $tap
        }
    }

    # Bank gates hang from a bank inverter of their own beside the half
    # inverter of their side, which it matches, and stand on the trunk at
    # their bank's centre. On the half inverter itself, the 36 receive gates
    # and their wire took that stage from 0.39 to 0.56 ns, and the latest
    # receive sink to 3.585 ns on the routed layout. Banks of more than
    # bank_large registers, whose spines and leaves take longest, get a
    # second bank inverter, so that the wire to the small banks (900 um to
    # the receive range gates) does not slow theirs: on one inverter the
    # stage took 0.61 ns and the dump banks ended at 3.514 ns, routed. The
    # second inverter is a clkinv_8. An inv_16 brought the dump banks'
    # nearest leaves to 2.84 ns and the receive skew to 0.605 ns, and an
    # inv_4 took their latest to 3.69 ns.
    foreach bank $banks {
        set index [expr {min($count - 1, max(0, int(([dict get $bank x] - $west) / $share)))}]
        set side [expr {$index < $count / 2 ? "w" : "e"}]
        set kind [expr {[dict get $bank sinks] > $::bank_large ? "d" : "b"}]
        set half [$::block findInst ${name}_0${side}_cell]
        if {[$::block findNet ${name}_0${side}${kind}] eq "NULL"} {
            lassign [centre $half] half_x half_y
            set feed [[$half findITerm A] getNet]
            if {$kind eq "b"} {
                lappend ::trunk_nets [add_inverter ${name}_0${side}b [expr {$half_x + 5.52}] $y $feed]
            } else {
                lappend ::trunk_nets [add_cell $::bank_large_inverter ${name}_0${side}d [expr {$half_x + 16.56}] $y $feed Y]
            }
        }
        set root [$::block findNet ${name}_0${side}${kind}]
        set across [expr {abs([dict get $bank y] - $y) > $::band_reach ? "across" : "along"}]
        add_bank_tap $name $bank $root [dict get $bank x] $y $across
    }

    # Drivers left without taps go too
    foreach label [list ${name}_0ww ${name}_0we ${name}_0ew ${name}_0ee ${name}_0w ${name}_0e] {
        set net [$::block findNet $label]
        if {[llength [loads_of $net]]} continue
        set at [lsearch -exact $::trunk_nets $net]
        set ::trunk_nets [lreplace $::trunk_nets $at $at]
        odb::dbInst_destroy [$::block findInst ${label}_cell]
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------ Bank gates ---
# Each register bank's clock gate (prut_bank_gate) hangs from a bank
# inverter beside the half inverter of its side, where the trunk has inverted
# the clock twice, and stands on the trunk at the bank's centre. Below the
# gate a spine inverter and clkinv_4 leaf inverters of at most 10 registers
# in 150 um squares drive the registers, in place of a tree of the tree builder's,
# which took the dump banks (152 registers over 1.3 mm) through five levels
# in 1.1 ns and made them the latest receive sinks at 3.51 ns, routed. One
# leaf inverter per 300 um of width met the insertion limit but drove 30 to
# 40 registers at 280 ps of clock slew at tt, against sign-off's 150 ps.
# Three spines a bank, beside the gate, slowed the gate to 1.0 ns among the
# 48 spines of the dump banks, and clkinv_8 leaves of 12 registers loaded the
# spine so that the dump banks came to 3.43 ns at placement; clkinv_4 leaves
# take half the input capacitance.
set bank_cells {}
set bank_nets {}
set bank_leaves {}
set bank_report {}
set bank_square 150.0
set bank_fanout 10
set bank_large 100
set bank_large_inverter sky130_fd_sc_hd__clkinv_8
set bank_leaf sky130_fd_sc_hd__clkinv_4

proc bank_of {iterm} {
    set cell [$iterm getInst]
    if {![string match *.u_bank_cell [$cell getName]] || [[$iterm getMTerm] getName] ne "CLK"} { return {} }
    set sinks [loads_of [[$cell findITerm GCLK] getNet]]
    if {![llength $sinks]} { error "bank gate [$cell getName] drives nothing" }
    set xs [lmap sink $sinks { lindex [pin_centre $sink] 0 }]
    set ys [lmap sink $sinks { lindex [pin_centre $sink] 1 }]
    dict create name [$cell getName] cell $cell sinks [llength $sinks] \
        x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
        span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
}

proc add_bank_tap {trunk bank root x y side} {
    set block [ord::get_db_block]
    set cell [dict get $bank cell]
    [$cell findITerm CLK] disconnect
    [$cell findITerm CLK] connect $root

    # The gate drives a spine inverter beside it, and the spine a leaf
    # inverter for every square of bank_square um that holds registers of the
    # bank, with at most bank_fanout registers each.
    set index [llength $::bank_nets]
    set gated [[$cell findITerm GCLK] getNet]
    set sinks [loads_of $gated]
    foreach iterm $sinks { $iterm disconnect }
    odb::dbNet_destroy $gated
    set tap [odb::dbNet_create $block clock_bank_$index]
    $tap setSigType CLOCK
    [$cell findITerm GCLK] connect $tap

    set spine [add_inverter clock_bank_${index}_spine [expr {$x + 6.44}] $y $tap]
    lappend ::bank_leaves $spine
    array unset square
    foreach iterm $sinks {
        lassign [pin_centre $iterm] sink_x sink_y
        lappend square([expr {int($sink_x / $::bank_square)}],[expr {int($sink_y / $::bank_square)}]) [list $sink_x $sink_y $iterm]
    }
    set leaves 0
    foreach key [lsort [array names square]] {
        set ordered [lsort -real -index 0 $square($key)]
        set parts [expr {([llength $ordered] + $::bank_fanout - 1) / $::bank_fanout}]
        set size [expr {([llength $ordered] + $parts - 1) / $parts}]
        for {set part 0} {$part < $parts} {incr part} {
            set group [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            set xs [lmap item $group { lindex $item 0 }]
            set ys [lmap item $group { lindex $item 1 }]
            set leaf [add_cell $::bank_leaf clock_bank_${index}_$leaves \
                [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $spine Y]
            foreach item $group { [lindex $item 2] connect $leaf }
            lappend ::bank_leaves $leaf
            incr leaves
        }
    }
    set segments $leaves

    $cell setLocation [dbu $x] [dbu $y]
    $cell setPlacementStatus PLACED
    lappend ::bank_cells $cell
    lappend ::bank_nets $tap
    lappend ::taps $tap $trunk
    lappend ::bank_report [list [dict get $bank name] $trunk $side [dict get $bank sinks] \
        [format %.0f [dict get $bank span]] $segments [$tap getName]]
    puts [format "Bank %s: %d registers at %.0f %.0f over %.0f um, gate on %s at %.0f, %s, %d leaves, tap %s" \
        [dict get $bank name] [dict get $bank sinks] [dict get $bank x] [dict get $bank y] \
        [dict get $bank span] [$root getName] $x $side $segments [$tap getName]]
}

# ---------------------------------------------------------- Across runs ---
# A few registers across the row, within one leaf's square, hang from two
# inverters beside them on the across tap's wire, and get no tree of the tree
# builder's: it put six levels on a single gated receive register 1.25 mm
# across the row (u_rx.u_fetch.address_q[7], run 80), which reached 3.53 ns
# at placement, and the padding then took the whole receive domain to 3.61 ns.
set across_few 10

proc build_across_run {name across sinks} {
    set xs [lmap iterm $sinks { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $sinks { lindex [pin_centre $iterm] 1 }]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $sinks] > $::across_few || $span > $::bank_square} { return 0 }
    set sink_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set sink_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set near [add_inverter ${name}n [expr {$sink_x - 12}] $sink_y $across]
    set leaf [add_cell $::bank_leaf ${name}l $sink_x $sink_y $near Y]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    lappend ::trunk_nets $across
    lappend ::run_taps $across
    lappend ::run_nets $near $leaf
    puts [format "Across run %s: %d registers at %.0f %.0f over %.0f um" $name [llength $sinks] $sink_x $sink_y $span]
    return 1
}

# ------------------------------------------------------------ Exit run ---
# The exit register hangs from the ring trunk's easternmost branch inverter,
# where the clock has been inverted three times, through three inverters
# that share the run to the east pins, about 3 mm: one beside the branch
# inverter, one halfway and the run's tap beside the registers. The tree
# builder makes the leaf tree below the tap, and the padding brings it to
# the ring's latest tap like any other.
proc build_exit_run {name sinks y} {
    set branch ""
    foreach label {0ee 0ew 0we 0ww} {
        set branch [$::block findInst ${name}_${label}_cell]
        if {$branch ne "NULL"} break
    }
    if {$branch eq "NULL"} { error "$name has no branch inverter for the exit run" }
    lassign [centre $branch] branch_x
    set xs [lmap iterm $sinks { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $sinks { lindex [pin_centre $iterm] 1 }]
    set sink_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set sink_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set middle_x [expr {($branch_x + $sink_x) / 2}]
    set first [add_inverter ${name}_exit_first [expr {$branch_x + 13.8}] $y [[$branch findITerm Y] getNet]]
    set middle [add_inverter ${name}_exit_middle $middle_x $y $first]
    set tap [add_inverter ${name}_exit [expr {$sink_x - 20}] $sink_y $middle]
    lappend ::trunk_nets $first $middle
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap
    }
    lappend ::taps $tap $name
    puts [format "Exit run %s: %d registers at %.0f %.0f from %s, inverters at %.0f, %.0f and %.0f" \
        $name [llength $sinks] $sink_x $sink_y [$branch getName] [expr {$branch_x + 13.8}] $middle_x [expr {$sink_x - 20}]]
}

# ----------------------------------------------------------------- Domains ---
# Each fast domain has two trunks from its clock controller: one behind the
# datapath clock gate, which stands next to the controller, and one for the
# registers and SRAM ports on the ungated clock. The ring has one.
# The controller's cells, with the gates and buffers that feed them alone
proc occ_cells {prefix} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix.* [$inst getName]]} { dict set cells $inst 1 }
    }
    for {set depth 0} {$depth < 4} {incr depth} {
        foreach inst [dict keys $cells] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach source [[$iterm getNet] getITerms] {
                    if {![$source isOutputSignal]} continue
                    set driver [$source getInst]
                    if {[dict exists $cells $driver] || [[$driver getMaster] isBlock]} continue
                    set inside 1
                    foreach load [loads_of [$source getNet]] {
                        if {![dict exists $cells [$load getInst]]} { set inside 0 }
                    }
                    if {$inside} { dict set cells $driver 1 }
                }
            }
        }
    }
    dict keys $cells
}

proc move_cells {cells x y} {
    foreach inst $cells {
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
    }
}

# Clock pins, placed at the core edge beside the pin
proc pin_net {name} { [[ord::get_db_block] findBTerm $name] getNet }
proc pin_place {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [dbu 20])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [dbu 5])}]
    list [um $x] [um $y]
}

set domains {
    tx   u_tx_occ       u_tx_occ.u_clock_mux.u_cell u_tx.u_datapath_gate.u_cell tx_clk
    rx   u_rx_occ       u_rx_occ.u_clock_mux.u_cell u_rx.u_datapath_gate.u_cell rx_clk
    ring u_ring_clk_mux u_ring_clk_mux.u_cell       {}                          {}
}
set gap 10.88
set feed_reach 300.0

foreach {domain prefix root_name gate_name clock_pin} $domains {
    set root [$block findInst $root_name]
    set root_net [[output_of $root] getNet]
    set gate [expr {$gate_name eq "" ? "" : [$block findInst $gate_name]}]
    set gated {}
    set ungated {}
    set banks {}
    foreach iterm [loads_of $root_net] {
        if {$gate ne "" && [$iterm getInst] eq $gate} continue
        set bank [bank_of $iterm]
        if {[llength $bank]} {
            lappend banks $bank
        } else {
            lappend ungated $iterm
        }
    }
    if {$gate ne ""} {
        foreach iterm [loads_of [[$gate findITerm GCLK] getNet]] {
            if {[llength [bank_of $iterm]]} { error "bank gate [[$iterm getInst] getName] hangs below the datapath gate" }
        }
    } elseif {[llength $banks]} {
        error "the $domain domain has no datapath gate to match its bank gates"
    }
    if {$gate ne ""} { set gated [loads_of [[$gate findITerm GCLK] getNet]] }

    # The ring multiplexer stands at the centre of its sinks' span. A fast
    # domain's controller stands below or above its clock pin, within one
    # inverter stage of the scan_clk pin, and feeds its trunks from there
    # (specification section 11). Every controller stands at the median
    # height of its domain's sinks.
    # The ring exit register stands by the east pins, 2.4 mm beyond the
    # ring's other registers, and gets a run of its own (below), with the
    # spare flops that the spare placement put beside it.
    set exit_sinks {}
    if {$domain eq "ring"} {
        set exit_xs {}
        foreach iterm $ungated {
            if {[string match u_ring.flit_exit_q* [[$iterm getInst] getName]]} {
                lappend exit_xs [lindex [pin_centre $iterm] 0]
            }
        }
        set near {}
        if {[llength $exit_xs]} {
            set exit_west [expr {[tcl::mathfunc::min {*}$exit_xs] - $band_reach}]
            foreach iterm $ungated {
                if {[lindex [pin_centre $iterm] 0] > $exit_west} {
                    lappend exit_sinks $iterm
                } else {
                    lappend near $iterm
                }
            }
            set ungated $near
        }
    }

    set xs {}
    set ys {}
    foreach iterm [concat $gated $ungated] {
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $gated]} {
        set xs [lmap iterm $gated { lindex [pin_centre $iterm] 0 }]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [median $ys]
    if {$clock_pin ne ""} { set x [lindex [pin_place $clock_pin] 0] }
    move_cells [occ_cells $prefix] $x [expr {$y + $gap}]
    set occ($domain) [list $x $y]
    puts [format "Clock root %s placed at %.0f %.0f" $domain $x $y]

    # The ungated trunk starts at the multiplexer. The datapath gate ahead of
    # the gated trunk is made up by pads on the ungated taps.
    # Trunks run at least four rows of global routing cells apart, and the
    # ring trunk below the transmit ones, because each wide trunk wire takes
    # two of the ten met3 tracks of a cell row, and trunks 11 um apart
    # overflowed their rows.
    if {$gate ne ""} {
        move_cells [list $gate] $x $y
        build_trunk clock_${domain}_gated [[$gate findITerm GCLK] getNet] $gated $x [expr {$y - $gap}]
        build_trunk clock_${domain}_free $root_net $ungated [expr {$x + 10}] [expr {$y + 3 * $gap}] $banks
    } else {
        build_trunk clock_${domain} $root_net $ungated $x [expr {$y - 4 * $gap}]
    }
    if {[llength $exit_sinks]} { build_exit_run clock_${domain} $exit_sinks [expr {$y - 4 * $gap}] }
}

# ----------------------------------------------------------- Pin buffers ---
# Each pin buffer stands at its pin, so that the wire to the controller is
# driven by the clkbuf_16 and not by the neighbour's buf_4.
foreach port {tx_clk rx_clk ring_clk} {
    lassign [pin_place $port] x y
    lappend trunk_nets [buffer_net clock_pin_$port [pin_net $port] $x $y]
}

# scan_clk runs from its pin buffer to the three multiplexers and the capture
# synchronizers. In func mode scan_clk is data, so the placement gave it a port buffer and
# a repeater chain. The chain comes out, and the pins behind it, each of which
# it reached through an even number of inverters, join the pin's net.
set scan_pin [pin_net scan_clk]
set queue [list [list $scan_pin 0]]
set repeaters {}
set scan_sinks {}
while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} $master -> clock kind]} {
            lappend repeaters $inst
            lappend queue [list [[output_of $inst] getNet] [expr {$kind eq "inv" ? 1 - $parity : $parity}]]
        } else {
            if {$parity} { error "scan_clk reaches [pin_name $iterm] inverted" }
            lappend scan_sinks $iterm
        }
    }
}
foreach inst $repeaters {
    set behind [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $behind
}
foreach iterm $scan_sinks {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $scan_pin
}
puts "scan_clk: [llength $repeaters] repeaters taken out, [llength $scan_sinks] pins on the trunk"

# Each multiplexer gets a run of its own from the pin. An inverter at the pin
# feeds one inverter per run beside it, which drives the wire along the west
# margin and round the corner of the west macro column. A third inverter
# halfway along the run and a fourth next to the multiplexer follow, so that
# no stage drives more than about 1.6 mm and the multiplexer sees a sharp
# edge. Shorter stages cost more in their own delay than they save on the
# wire.
# The run keeps scan_clearance from the column, and so stays 50 um or more
# from the trunk rows. A halfway inverter that falls short of the corner
# stands at the corner instead, so that the first wire cannot take the 70 um
# channel east of the column, which holds the ring pins of the command memory.
# A run of at most scan_reach is one inverter stage from the pin inverter
# to the multiplexer. The multiplexer then sees a slow edge (0.1 ns more in
# it), and the path loses two stages (0.4 ns).
set scan_clearance 60.0
set scan_reach 1800.0
set column_east 0.0
set column_south 1e9
set column_north 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box xMin]] > 200} continue
    set column_east  [expr {max($column_east, [um [$box xMax]])}]
    set column_south [expr {min($column_south, [um [$box yMin]])}]
    set column_north [expr {max($column_north, [um [$box yMax]])}]
}

proc scan_run {name source x y pin_x pin_y} {
    set corner_x [expr {$::column_east - 20}]
    if {$y > ($::column_north + $::column_south) / 2} {
        set corner_y [expr {$::column_north + $::scan_clearance}]
    } else {
        set corner_y [expr {$::column_south - $::scan_clearance}]
    }
    set to_corner [expr {abs($corner_x - $pin_x) + abs($corner_y - $pin_y)}]
    set beyond [expr {abs($x - $corner_x) + abs($y - $corner_y)}]
    set past [expr {($to_corner + $beyond) / 2 - $to_corner}]
    set middle_x [expr {$corner_x + min(max($past, 0.0), $x - $corner_x)}]

    set first [add_inverter ${name}_first $pin_x $pin_y $source]
    if {$to_corner + $beyond <= $::scan_reach} {
        lappend ::trunk_nets $first
        puts [format "Scan run %s: %.0f um in one stage to the multiplexer at %.0f %.0f" \
            $name [expr {$to_corner + $beyond}] $x $y]
        return $first
    }
    set middle [add_inverter ${name}_middle $middle_x $corner_y $first]
    set last [add_inverter $name [expr {$x - 8}] $y $middle]
    lappend ::trunk_nets $first $middle $last
    puts [format "Scan run %s: %.0f um to the corner, %.0f um beyond, halfway inverter at %.0f %.0f, multiplexer at %.0f %.0f" \
        $name $to_corner $beyond $middle_x $corner_y $x $y]
    return $last
}

lassign [pin_place scan_clk] pin_x pin_y
set scan_net [buffer_net clock_pin_scan_clk $scan_pin $pin_x $pin_y $trunk_inverter Y]
lappend trunk_nets $scan_net
set scan_loads [loads_of $scan_net]
set offset 16.0
foreach {domain name} {tx u_tx_occ.u_clock_mux.u_cell rx u_rx_occ.u_clock_mux.u_cell ring u_ring_clk_mux.u_cell} {
    lassign [centre [$block findInst $name]] x y
    set scan_end($domain) [scan_run clock_scan_$domain $scan_net $x $y [expr {$pin_x + $offset}] $pin_y]
    set offset [expr {$offset + 6}]
}
foreach iterm $scan_loads {
    set domain [lindex [split [[$iterm getInst] getName] _.] 1]
    if {$domain ni {tx rx}} { set domain ring }
    $iterm disconnect
    $iterm connect $scan_end($domain)
}

# ------------------------------------------------------------ Clock selects ---
# scan_en reaches each clock controller on a net of its own (detail_place.tcl),
# laid along that controller's scan_clk run: the buffer at the pin, a buf_8 at
# the run's corner and one beside the multiplexer. Every cell and net of it is
# held through repair, which otherwise hangs the selects back on the flop
# tree.
proc add_select_buffer {name x y input} {
    set block [ord::get_db_block]
    set output [odb::dbNet_create $block $name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] ${name}_buffer]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend ::select_held [$inst getName] [$output getName]
    return $output
}

set select_root [$block findInst scan_en_clock_select_buffer]
set select_net [$block findNet scan_en_clock_select]
if {$select_root eq "NULL" || $select_net eq "NULL"} { error "clock selects: no scan_en_clock_select net" }
$select_root setDoNotTouch 0
$select_net setDoNotTouch 0
set select_held [list [$select_root getName] [$select_net getName]]
lassign [pin_place scan_en] select_x select_y
$select_root setLocation [dbu [expr {$select_x + 4}]] [dbu $select_y]
foreach {domain name} {tx u_tx_occ.u_clock_mux.u_cell rx u_rx_occ.u_clock_mux.u_cell} {
    lassign [centre [$block findInst $name]] x y
    set corner_x [expr {$column_east - 30}]
    if {$y > ($column_north + $column_south) / 2} {
        set corner_y [expr {$column_north + $scan_clearance + 8}]
    } else {
        set corner_y [expr {$column_south - $scan_clearance - 8}]
    }
    set corner [add_select_buffer scan_en_select_${domain}_corner $corner_x $corner_y $select_net]
    set last [add_select_buffer scan_en_select_$domain [expr {$x - 8}] [expr {$y + 8}] $corner]
    foreach iterm [$select_net getITerms] {
        if {![$iterm isInputSignal] || ![string match u_${domain}_occ.* [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $last
    }
    puts [format "Clock select %s: corner buffer at %.0f %.0f, last beside the multiplexer at %.0f %.0f" \
        $domain $corner_x $corner_y $x $y]
}
if {[llength [$select_net getITerms]] != 3} {
    error "clock selects: the pin buffer drives [expr {[llength [$select_net getITerms]] - 1}] pins, not the two corner buffers"
}
set_dont_touch $select_held
global_connect

# --------------------------------------------------------------- Legalize ---
set_placement_padding -masters {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__conb_1} -left 1 -right 1
detailed_placement
check_placement

# ---------------------------------------------------------------- Wiring ---
# The trunk wires route on met3 and met4 at twice the spacing, and on met4 at
# twice the width. A met3 wire of twice the width does not fit between the
# via stacks that join the met1 rails to the met4 straps, so it steps round
# every strap on met4, and a 1.2 mm segment takes 0.36 ns instead of 0.30.
create_ndr -name trunk -width {met3 *1 met4 *2} -spacing {met3 *2 met4 *2}
foreach net $trunk_nets {
    assign_ndr -ndr trunk -net [$net getName]
}
set_net_routing -layers met3-met4 [get_nets [lmap net $trunk_nets { $net getName }]]

# ------------------------------------------------------------------ Leaves ---
set tap_names {}
foreach {net trunk} $taps {
    if {$net ni $bank_nets && $net ni $run_taps} { lappend tap_names [$net getName] }
}
clock_tree_synthesis -clk_nets $tap_names -max_skew 0.25 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------- Padding ---
# Every tap is brought to the latest tap of its domain by pad cells ahead of
# its inverter, one per round, while the gap exceeds the last pad's delay.
proc sinks_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_flop $master]} {
                lappend found $iterm
            } else {
                set output [output_of $inst]
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}

proc output_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$net getName] has no driver"
}

proc late_arrival {iterm} {
    get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# Mean, earliest and latest arrival of a tap's sinks
proc tap_latency {net} {
    set values {}
    foreach iterm [sinks_below $net] {
        set value [late_arrival $iterm]
        if {$value ne "" && $value ne "INF" && $value > -1e9} { lappend values $value }
    }
    if {![llength $values]} { return {0.0 0.0 0.0} }
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# A tap gets one more pad in a round where it lies earlier than the latest
# tap of its domain by more than what its last pad added (at first an
# estimate) and pad_reserve. The reserve covers the change from placement
# estimates to routed wires, which made padded taps the latest of their
# domains by up to 0.3 ns.
# A bank tap's sinks spread over up to 1.3 mm, so its mean can sit in the
# band while its nearest leaves lie further before the domain's latest sink
# than the skew limit allows. Such a tap also gets a pad when its earliest
# sink lies more than skew_goal before that sink and its latest sink stays
# within pad_reserve of it with the pad. The dump banks' near leaves were
# 0.66 ns before the latest receive sink, routed, with their means 0.29 to
# 0.36 ns early at placement (run 81).
set pad_cell sky130_fd_sc_hd__clkbuf_4
set pad_reserve 0.10
set skew_goal 0.45
foreach {net trunk} $taps { set step($net) 0.30 }
for {set round 0} {$round < 12} {incr round} {
    set latest {}
    set latest_sink {}
    foreach {net trunk} $taps {
        set domain [lindex [split $trunk _] 1]
        lassign [tap_latency $net] now earliest_of($net) latest_of($net)
        if {[info exists padded_now($net)]} {
            set step($net) [expr {max(0.05, $now - $latency($net))}]
        }
        set latency($net) $now
        if {![dict exists $latest $domain] || $now > [dict get $latest $domain]} { dict set latest $domain $now }
        if {![dict exists $latest_sink $domain] || $latest_of($net) > [dict get $latest_sink $domain]} {
            dict set latest_sink $domain $latest_of($net)
        }
    }
    array unset padded_now
    foreach {net trunk} $taps {
        set domain [lindex [split $trunk _] 1]
        set early [expr {[dict get $latest $domain] - $latency($net)}]
        set spread [expr {[dict get $latest_sink $domain] - $earliest_of($net)}]
        puts [format "Round %d tap %-28s latency %.3f ns (%.3f to %.3f), %.3f ns early" \
            $round [$net getName] $latency($net) $earliest_of($net) $latest_of($net) $early]
        set wide [expr {$net in $bank_nets && $spread > $skew_goal && \
                        $latest_of($net) + $step($net) < [dict get $latest_sink $domain] + $pad_reserve}]
        if {$early < $step($net) + $pad_reserve && !$wide} continue
        set first [[output_of_net $net] getInst]
        set driver [$first findITerm A]
        if {$driver eq "NULL"} { set driver [$first findITerm CLK] }
        lassign [centre $first] x y
        insert_buffer -buffer_cell $pad_cell -load_pins [list [pin_name $driver]] \
            -location [list [expr {$x - 4}] $y] -buffer_name [$net getName]_pad -net_name [$net getName]_pad
        set padded_now($net) 1
    }
    if {![array size padded_now]} break
    detailed_placement
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- Freeze ---
# Trunk, pin and pad cells keep their size and place through the repairs
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        set_dont_touch [list [$inst getName]]
    }
}
foreach net [concat $trunk_nets $bank_nets $bank_leaves $run_nets] { set_dont_touch [list [$net getName]] }
foreach inst $bank_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [list [$inst getName]]
}
puts "Bank gates: [llength $bank_nets]"
foreach row $bank_report { puts [format "  %-52s %-16s %-6s %5d %6s um %2d leaves %s" {*}$row] }

set_placement_padding -masters {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__conb_1} -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -digits 3
report_worst_slack -max
report_worst_slack -min

write_stage 7_clock
