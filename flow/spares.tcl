# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups and revision tie cells
# ----------------------------------------------------------------------------

# Reach of a group in um, Manhattan, from scripts/spare_reach.tcl: a nand2_1
# driver, a wire of this length to the xnor2_1 and the same length back, half
# on met3 and half on met2, add 1.0 ns at ss.
set spare_reach  110.0
set spare_margin 15.0
set spare_pitch  10.0

# Gates of one group by name and cell. The flop and tie cell come with them.
set spare_mix {
    buf2  buf_2
    buf4  buf_4
    inv2a inv_2
    inv2b inv_2
    nand2 nand2_1
    nor2  nor2_1
    xnor2 xnor2_1
    a22oi a22oi_1
    o21ai o21ai_1
    a21oi a21oi_1
}

source [file join [file dirname [info script]] registers.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }

proc um {value} { expr {double($value) / $::dbu} }

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- Registers ---
# Registers by domain, binned at 2 um. A bin keeps the box of its registers,
# so that a group covers the bin only if it reaches the bin's far corner.
set bin 2.0
foreach domain {tx rx ring} { set bins($domain) {} }
foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} continue
    set domain [clock_domain [clock_pin $inst]]
    if {$domain ni {tx rx ring}} continue
    lassign [centre $inst] x y
    lappend registers($domain) [list $inst $x $y]
    set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
    if {![dict exists $bins($domain) $key]} {
        dict set bins($domain) $key [list $x $y $x $y]
        continue
    }
    lassign [dict get $bins($domain) $key] x1 y1 x2 y2
    dict set bins($domain) $key [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
}

# ------------------------------------------------------------ Group sites ---
# A site holds a group of about 40 um by two rows clear of the macros and of
# every placement blockage: the channels, the column gap and the pin faces.
set half_width  25.0
set half_height 6.0
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }

set x_low  [expr {[um [$core xMin]] + $half_width}]
set y_low  [expr {[um [$core yMin]] + $half_height}]
set x_count [expr {int(([um [$core xMax]] - $half_width - $x_low) / $spare_pitch) + 1}]
set y_count [expr {int(([um [$core yMax]] - $half_height - $y_low) / $spare_pitch) + 1}]
for {set i 0} {$i < $x_count} {incr i} {
    for {set j 0} {$j < $y_count} {incr j} {
        set x [expr {$x_low + $i * $spare_pitch}]
        set y [expr {$y_low + $j * $spare_pitch}]
        set free 1
        foreach box $obstacles {
            if {$x + $half_width > [um [$box xMin]] && $x - $half_width < [um [$box xMax]] &&
                $y + $half_height > [um [$box yMin]] && $y - $half_height < [um [$box yMax]]} {
                set free 0
                break
            }
        }
        if {$free} { set site($i,$j) [list $x $y] }
    }
}

# ------------------------------------------------------------------ Cover ---
# Sites are planned to reach spare_margin short of spare_reach, for the
# legalization that moves registers and spare cells alike. With 10 um, two
# ring exit registers ended 112 and 113 um from their nearest group (run 83). A diamond lattice
# of groups covers the plane, so each domain tries lattices of two spacings
# at phases two sites apart. Bins that a lattice leaves open take the
# site that covers most of them in turn, and a last pass drops every group
# whose bins the others cover. The smallest cover is kept.
set plan_reach [expr {$spare_reach - $spare_margin}]
set span [expr {int(ceil($plan_reach / $spare_pitch)) + 1}]

proc complete_cover {start} {
    upvar covers covers reached reached
    set chosen {}
    foreach candidate $start {
        if {[info exists covers($candidate)]} { lappend chosen $candidate }
    }
    array set cover {}
    foreach candidate $chosen {
        foreach key $covers($candidate) { incr cover($key) }
    }
    set open [dict create]
    foreach {key sites} [array get reached] {
        if {![info exists cover($key)]} { dict set open $key $sites }
    }
    array set count {}
    dict for {key sites} $open {
        foreach candidate $sites { incr count($candidate) }
    }
    while {[dict size $open]} {
        set best ""
        foreach {candidate value} [array get count] {
            if {$best eq "" || $value > $count($best)} { set best $candidate }
        }
        lappend chosen $best
        foreach key $covers($best) {
            incr cover($key)
            if {![dict exists $open $key]} continue
            foreach other [dict get $open $key] { incr count($other) -1 }
            dict unset open $key
        }
    }
    foreach candidate [lreverse $chosen] {
        set needed 0
        foreach key $covers($candidate) {
            if {$cover($key) < 2} { set needed 1 }
        }
        if {$needed} continue
        foreach key $covers($candidate) { incr cover($key) -1 }
        set chosen [lsearch -all -inline -not -exact $chosen $candidate]
    }
    return $chosen
}

foreach domain {tx rx ring} {
    array unset covers
    array unset reached
    dict for {key box} $bins($domain) {
        lassign $box x1 y1 x2 y2
        set i0 [expr {int(round(($x1 - $x_low) / $spare_pitch))}]
        set j0 [expr {int(round(($y1 - $y_low) / $spare_pitch))}]
        set sites {}
        for {set i [expr {$i0 - $span}]} {$i <= $i0 + $span} {incr i} {
            for {set j [expr {$j0 - $span}]} {$j <= $j0 + $span} {incr j} {
                if {![info exists site($i,$j)]} continue
                lassign $site($i,$j) x y
                set far [expr {max(abs($x - $x1), abs($x - $x2)) + max(abs($y - $y1), abs($y - $y2))}]
                if {$far > $plan_reach} continue
                lappend sites $i,$j
                lappend covers($i,$j) $key
            }
        }
        if {![llength $sites]} { error "spares: no group site reaches the $domain registers at $x1 $y1" }
        set reached($key) $sites
    }

    set best [complete_cover {}]
    foreach step [list [expr {int($plan_reach / $spare_pitch)}] [expr {int($plan_reach / $spare_pitch) - 1}]] {
        for {set phase_i 0} {$phase_i < $step} {incr phase_i 2} {
            for {set phase_j 0} {$phase_j < 2 * $step} {incr phase_j 2} {
                set lattice {}
                for {set u -1} {$u <= $x_count / $step + 1} {incr u} {
                    for {set v -1} {$v <= $y_count / $step + 1} {incr v} {
                        if {($u + $v) % 2} continue
                        lappend lattice [expr {$phase_i + $u * $step}],[expr {$phase_j + $v * $step}]
                    }
                }
                set chosen [complete_cover $lattice]
                if {[llength $chosen] < [llength $best]} { set best $chosen }
            }
        }
    }
    set groups($domain) [lsort -real -index 0 [lmap candidate $best { set site($candidate) }]]
}

# ------------------------------------------------------------ Clock nets ---
# Fast domains alternate their spare flops between the ungated root and the
# datapath gate's clock, the ring takes its multiplexer's output. A group
# takes the gated clock only where a gated register lies within its reach,
# because gated spares out in the ungated logic stretched the gated trunks
# over the whole band and put 0.1 ns on the latest sinks.
proc output_net {name} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}
set clock_nets(tx)   [list [output_net u_tx_occ.u_clock_mux.u_cell] [output_net u_tx.u_datapath_gate.u_cell]]
set clock_nets(rx)   [list [output_net u_rx_occ.u_clock_mux.u_cell] [output_net u_rx.u_datapath_gate.u_cell]]
set clock_nets(ring) [list [output_net u_ring_clk_mux.u_cell]]

# ----------------------------------------------------------------- Groups ---
proc add_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    set y [expr {round($y * $::dbu)}]
    if {[dict exists $::row_orient $y]} { $inst setOrient [dict get $::row_orient $y] }
    $inst setLocation [expr {round($x * $::dbu)}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc gated_within_reach {domain x y} {
    set gated [lindex $::clock_nets($domain) 1]
    foreach entry $::registers($domain) {
        lassign $entry inst rx ry
        if {abs($rx - $x) + abs($ry - $y) > $::spare_reach} continue
        if {[[$inst findITerm CLK] getNet] eq $gated} { return 1 }
    }
    return 0
}

proc nearest_scan_enable {domain x y} {
    set best ""
    foreach entry $::registers($domain) {
        lassign $entry inst rx ry
        set sce [$inst findITerm SCE]
        if {$sce eq "NULL" || [$sce getNet] eq "NULL"} continue
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set net [$sce getNet]
        }
    }
    return $net
}

set step [um $row_height]
foreach domain {tx rx ring} {
    set cells 0
    set area 0.0
    foreach net $clock_nets($domain) { set clock_flops([$net getName]) 0 }
    set index 0
    set turn 0
    foreach location $groups($domain) {
        lassign $location x y
        set prefix spare_${domain}_$index
        set row [expr {round(($y - [um [$core yMin]]) / $step)}]
        set y [expr {[um [$core yMin]] + $row * $step}]
        set left [expr {$x - 14.0}]

        set tie [add_cell ${prefix}_tie conb_1 $left [expr {$y + $step}]]
        set low  [odb::dbNet_create $block ${prefix}_lo]
        set high [odb::dbNet_create $block ${prefix}_hi]
        [$tie findITerm LO] connect $low
        [$tie findITerm HI] connect $high
        set members [list $tie]

        foreach {name master} $spare_mix {
            set inst [add_cell ${prefix}_$name $master $left $y]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            set left [expr {$left + [um [[$inst getMaster] getWidth]] + 0.46}]
            lappend members $inst
        }

        set clock [lindex $clock_nets($domain) 0]
        if {[llength $clock_nets($domain)] > 1 && [gated_within_reach $domain $x $y]} {
            set clock [lindex $clock_nets($domain) [expr {$turn % 2}]]
            incr turn
        }
        set flop [add_cell ${prefix}_flop sdfrtp_1 [expr {$x - 12.0}] [expr {$y + $step}]]
        [$flop findITerm D] connect $low
        [$flop findITerm RESET_B] connect $high
        [$flop findITerm CLK] connect $clock
        [$flop findITerm SCE] connect [nearest_scan_enable $domain $x $y]
        incr clock_flops([$clock getName])

        set_dont_touch [lmap inst $members { $inst getName }]
        set_dont_touch [list [$low getName] [$high getName]]
        foreach inst [concat $members [list $flop]] {
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr cells
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach inst [concat $members [list $flop]] {
            lassign [centre $inst] cx cy
            set sum_x [expr {$sum_x + $cx}]
            set sum_y [expr {$sum_y + $cy}]
        }
        set size [expr {[llength $members] + 1}]
        lappend placed($domain) [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
        incr index
    }

    # Largest distance from a register to the nearest group of its domain
    set largest 0.0
    foreach entry $registers($domain) {
        lassign $entry inst rx ry
        set nearest ""
        foreach location $placed($domain) {
            lassign $location x y
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        set largest [expr {max($largest, $nearest)}]
    }
    set split [join [lmap net $clock_nets($domain) { format "%d on %s" $clock_flops([$net getName]) [$net getName] }] ", "]
    puts [format "Spares %-4s: %3d groups, %4d cells, %8.1f um2, flops %s, largest distance %.1f um" \
        $domain [llength $groups($domain)] $cells $area $split $largest]
}

# The new cells take their supply pins from the grid's connection rules
global_connect

# --------------------------------------------------------- Revision cells ---
# Each revision bit stands east of the read multiplexer gate that it feeds.
# A metal fix of the revision moves the gate input from one tie output to
# the other, so both outputs need a free li1 area for an mcon under met1,
# between the cell's supply rails.
set mcon 0.17
set mcon_enclosure 0.06
set met1_spacing 0.14
for {set bit 0} {$bit < 8} {incr bit} {
    set name u_ring.u_revision.u_bit$bit
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spares: $name is missing" }
    set output ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { set output $iterm }
        }
    }
    if {$output eq ""} { error "spares: $name drives nothing" }
    set gate ""
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} { set gate [$load getInst] }
    }
    set box [$gate getBBox]
    $inst setOrient [$gate getOrient]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    set_dont_touch [list $name]
    set_dont_touch [list [[$output getNet] getName]]

    set master [$inst getMaster]
    set rails {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq "met1"} { lappend rails [list [um [$shape yMin]] [um [$shape yMax]]] }
            }
        }
    }
    set clear [expr {$mcon_enclosure + $met1_spacing}]
    foreach pin {HI LO} {
        set room 0
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "li1"} continue
                set low  [um [$shape yMin]]
                set high [um [$shape yMax]]
                set middle [expr {($low + $high) / 2}]
                foreach rail $rails {
                    lassign $rail rail_low rail_high
                    if {$rail_high < $middle} {
                        set low [expr {max($low, $rail_high + $clear)}]
                    } else {
                        set high [expr {min($high, $rail_low - $clear)}]
                    }
                }
                if {$high - $low >= $mcon && [um [$shape dx]] >= $mcon} { set room 1 }
            }
        }
        if {!$room} { error "spares: $name/$pin has no room for an mcon between the rails" }
    }
    puts "Revision bit $bit: [[$output getMTerm] getName] to [$gate getName], HI and LO reachable on li1"
}
