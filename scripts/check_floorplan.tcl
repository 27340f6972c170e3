# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of a placed DEF
# ----------------------------------------------------------------------------
# Run by the layout tool with DEF (the placed design), FLOORPLAN_DEF (the
# floorplan after the scan swap) and the flow's environment.

set flow [file join [file dirname [info script]] .. flow]
source [file join $flow setup.tcl]
source [file join $flow registers.tcl]
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures {}
proc fail {text} { lappend ::failures $text }
proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------- Targets ---
set utilization_target    0.45
set utilization_tolerance 0.01
set aspect_target         4.0
set aspect_tolerance      0.02
set channel_width         60.0
set column_channel_width  70.0
set width_tolerance       0.5
set chain_limit           500
set signal_layers         {met1 met2 met3 met4}

# Macros from west to east, the column listed upper first
set macro_plan {
    u_dump_ram  R0 column
    u_rlog_ram  MX column
    u_cmd_ram   R0 row
    u_code_ram0 MY row
    u_code_ram1 R0 row
    u_code_ram2 MY row
    u_code_ram3 R0 row
}

# Designed pin positions, held to 0.01 um
source [file join $flow pin_map.tcl]
set pin_tolerance 0.01

set physical_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_3}

# ------------------------------------------------------------------ Outline ---
set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target} {
    fail [format "die aspect %.3f, not %.1f" $aspect $aspect_target]
}

# Starting utilization: cells of the floorplan DEF, scan twins in and taps
# out, with the macros, over the core
set cell_area 0.0
set macro_area 0.0
set floorplan [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $floorplan line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} continue
    if {$name in $physical_cells} continue
    set master [[ord::get_db] findMaster $name]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $floorplan
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "starting utilization %.3f, not %.2f" $utilization $utilization_target]
}

# ------------------------------------------------------------------- Macros ---
set row {}
set column {}
foreach {name orientation place} $macro_plan {
    set inst ""
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] isBlock] && [string match $name.* [$candidate getName]]} { set inst $candidate }
    }
    if {$inst eq ""} {
        fail "macro $name is missing"
        continue
    }
    if {[$inst getOrient] ne $orientation} {
        fail "macro $name is [$inst getOrient], not $orientation"
    }
    lappend $place $inst
}

proc overlap_y {a b} { expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])} }

# Each channel and the column gap is as wide as planned and lies under a
# hard placement blockage, with no cell in it
set gaps {}
if {[llength $column] == 2} {
    set upper [[lindex $column 0] getBBox]
    set lower [[lindex $column 1] getBBox]
    if {[$upper yMin] <= [$lower yMax] || [$upper xMin] != [$lower xMin]} {
        fail "the column does not stand as planned, u_dump_ram above u_rlog_ram"
    }
    lappend gaps "column gap" [list [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
    set row [linsert $row 0 [lindex $column 0]]
}
for {set index 1} {$index < [llength $row]} {incr index} {
    set west [[lindex $row [expr {$index - 1}]] getBBox]
    set east [[lindex $row $index] getBBox]
    if {[$west xMax] >= [$east xMin] || [overlap_y $west $east] <= 0} {
        fail "macro [[lindex $row $index] getName] is not east of its neighbour in the row"
        continue
    }
    lappend gaps "channel $index" [list [$west xMax] [expr {max([$west yMin], [$east yMin])}] \
        [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
}
foreach {label box} $gaps {
    lassign $box x1 y1 x2 y2
    set width [expr {[um [expr {$label eq "column gap" ? $y2 - $y1 : $x2 - $x1}]]}]
    set planned_width [expr {$label eq "channel 1" ? $column_channel_width : $channel_width}]
    if {abs($width - $planned_width) > $width_tolerance} {
        fail [format "%s is %.2f um, not %.0f" $label $width $planned_width]
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} { fail "$label has no hard placement blockage over it" }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
            fail "cell [$inst getName] stands in the $label"
        }
    }
}

# --------------------------------------------------------------------- Pins ---
foreach pin [pin_table] {
    lassign $pin name edge layer position
    set planned($name) [list $edge $layer $position]
}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![info exists planned($name)]} {
        fail "port $name is not in the pin map"
        continue
    }
    lassign $planned($name) side planned_layer planned_position
    unset planned($name)
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set found [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                     [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
    if {$found ne $side} { fail "port $name is on the $found edge, not $side" }
    if {$layer ni $signal_layers} { fail "port $name is on $layer" }
    if {$layer ne $planned_layer} { fail "port $name is on $layer, not $planned_layer" }
    if {$side in {north south}} {
        set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
        set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {abs($position - $planned_position) > $pin_tolerance} {
        fail [format "port %s is at %.3f um on the %s edge, not at %.2f um" $name $position $side $planned_position]
    }
    incr pin_count
}
foreach name [array names planned] { fail "pin map names $name, which is no port" }
puts [format "Pins: %d ports checked against the pin map, tolerance %.2f um" $pin_count $pin_tolerance]

# ----------------------------------------------------------- Routing layers ---
# met5 carries the supplies only, and every routing step of the flow keeps
# signals and clocks on met1 to met4.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[[$wire getTechLayer] getName] ni $signal_layers} {
                fail "signal net [$net getName] has a special wire on [[$wire getTechLayer] getName]"
            }
        }
    }
}
foreach script [glob [file join $flow *.tcl]] {
    set text [read [set file [open $script]]]
    close $file
    foreach line [split $text \n] {
        if {![string match "set_routing_layers *" [string trim $line]]} continue
        foreach {option range} [regexp -all -inline -- {-(?:signal|clock)\s+(\S+)} $line] {
            lassign [split $range -] low high
            if {$low ni $signal_layers || $high ni $signal_layers} {
                fail "[file tail $script] routes on $range"
            }
        }
    }
}

# -------------------------------------------------------------- Scan chains ---
# A chain runs from scan_in[k] through the SCD pins of scan flops to the gate
# that drives scan_out[k], through the buffers, hold delay cells and antenna
# repeaters that repair may have added. Antenna diodes hang on its nets and
# end nothing.
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# bufinv matches the buffer names too, but inverts
proc is_buffer {inst} {
    expr {![is_inverter $inst] &&
          [regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf|dlybuf)[a-z0-9]*_[0-9]+$} \
              [[$inst getMaster] getName]]}
}

proc is_diode {inst} {
    string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^sky130_fd_sc_hd__(inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]
}

# Repair may also have put inverter pairs into a chain, so the trace counts
# inversions, and a flop or port reached through an odd number is named.
proc port_behind {net} {
    set parity 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $parity] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [is_inverter $inst]} {
                set next [output_of $inst]
                if {[is_inverter $inst]} { set parity [expr {1 - $parity}] }
            }
        }
        set net $next
    }
    return [list "" 0]
}

proc chain_successors {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$parity} { fail "scan flop [$inst getName] takes its chain inverted" }
                lappend found $inst
            } elseif {[is_diode $inst]} {
                continue
            } elseif {[is_buffer $inst]} {
                lappend queue [list [output_of $inst] $parity]
            } elseif {[is_inverter $inst]} {
                lappend queue [list [output_of $inst] [expr {1 - $parity}]]
            } elseif {[string match sky130_fd_sc_hd__and2_* [[$inst getMaster] getName]]} {
                lassign [port_behind [output_of $inst]] port behind
                if {![string match {scan_out*} $port]} continue
                if {$parity != $behind} { fail "$port gives its chain inverted" }
                lappend found $port
            }
        }
    }
    return $found
}

set chained {}
set chains 0
while {[set start [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
    set index $chains
    incr chains
    set net [$start getNet]
    set length 0
    set domains {}
    set last ""
    while 1 {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            fail "chain $index forks or stops after [llength $chained] flops: [llength $next] successors"
            break
        }
        set next [lindex $next 0]
        if {[string match {scan_out*} $next]} {
            set expected "scan_out\[$index\]"
            if {$next ne $expected} { fail "chain $index ends at $next" }
            break
        }
        set inst $next
        if {[dict exists $chained $inst]} {
            fail "chain $index loops back to [$inst getName]"
            break
        }
        dict set chained $inst $index
        incr length
        set domain [clock_domain [clock_pin $inst]]
        if {$domain ni $domains} { lappend domains $domain }
        set last $inst
        set net [$inst findITerm Q]
        set net [$net getNet]
    }
    if {$length > $chain_limit} { fail "chain $index holds $length flops, over $chain_limit" }
    if {$length == 0} { fail "chain $index is empty" }
    if {[llength $domains] != 1 || [lindex $domains 0] ni {tx rx ring}} {
        fail "chain $index spans the clocks {$domains}"
    }
    if {$last ne "" && [is_sync_first_stage $last]} {
        fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    puts [format "Chain %2d: %3d flops, %s" $index $length [join $domains ,]]
}
if {$chains == 0} { fail "the design has no scan_in ports" }

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    if {[is_scan_flop $master] && ![dict exists $chained $inst]} {
        fail "scan flop [$inst getName] is in no chain"
    }
    if {![is_scan_flop $master] && [is_scan_candidate $inst]} {
        fail "flop [$inst getName] has no scan twin"
    }
}

# ------------------------------------------------------------- Spare groups ---
# Every register of tx, rx and ring lies within the reach of a complete group
# of its own domain. Reach and mix are read from the script that places them.
# After a metal-only revision, SPARE_TAKEN names the mapping of the spare cells
# it took. Taken cells leave the tie and the rest of the group is held to the
# mix as before. The reach rule then counts the groups on their full mix, and
# the registers that lost their complete group within the reach are reported.
set text [read [set file [open [file join $flow spares.tcl]]]]
close $file
regexp -line {^set spare_reach\s+(\S+)} $text -> spare_reach
regexp {\nset spare_mix\s+\{([^\}]*)\}} $text -> spare_mix

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare flop is gated when its clock passes the datapath gate on the way
# back to the root.
proc behind_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match *.u_datapath_gate.u_cell [$driver getName]]} { return 1 }
        set net "NULL"
        foreach pin $::clock_through {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    return 0
}

proc nearest_group {groups x y} {
    set nearest ""
    set name ""
    foreach group $groups {
        lassign $group group_name group_x group_y
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set name $group_name
        }
    }
    list $nearest $name
}

set spare_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(tx|rx|ring)_([0-9]+)_(\w+)$} [$inst getName] -> domain group cell]} {
        dict set spare_cells ${domain}_$group $cell $inst
    }
}

# Taken cells
set revision [info exists ::env(SPARE_TAKEN)]
set taken [dict create]
if {$revision} {
    set mapping $::env(SPARE_TAKEN)
    if {[catch {open $mapping} file]} {
        fail "spare mapping '$mapping' cannot be read"
    } else {
        set number 0
        while {[gets $file line] >= 0} {
            incr number
            if {[string match "#*" $line]} continue
            set fields [split [string trimright $line \r] \t]
            lassign $fields name group master function
            if {[llength $fields] != 4 || [string trim $function] eq "" ||
                ![regexp {^spare_((?:tx|rx|ring)_[0-9]+)_(\w+)$} $name -> key cell] || $group ne "spare_$key"} {
                fail "spare mapping line $number does not parse: '$line'"
                continue
            }
            if {![dict exists $spare_cells $key $cell] || ($cell ni [dict keys $spare_mix] && $cell ni {tie flop})} {
                fail "spare mapping line $number takes $name, which is no spare cell of the layout"
                continue
            }
            set held [[[dict get $spare_cells $key $cell] getMaster] getName]
            if {$held ne $master} {
                fail "spare mapping line $number takes $name as $master, but the layout holds $held"
                continue
            }
            if {[dict exists $taken $key] && $cell in [dict get $taken $key]} {
                fail "spare mapping line $number takes $name again"
                continue
            }
            dict lappend taken $key $cell
        }
        close $file
    }
}

foreach domain {tx rx ring} {
    set spare_count($domain) 0
    set spare_area($domain) 0.0
    set spare_groups($domain) {}
    set spare_unused($domain) {}
    set spare_taken($domain) 0
    set spare_flops($domain,0) 0
    set spare_flops($domain,1) 0
    set spare_flops($domain,taken) 0
}
dict for {group cells} $spare_cells {
    set domain [lindex [split $group _] 0]
    set used [expr {[dict exists $taken $group] ? [dict get $taken $group] : {}}]
    incr spare_taken($domain) [llength $used]
    set complete 1
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [dict values $cells] {
        set master [$inst getMaster]
        incr spare_count($domain)
        set spare_area($domain) [expr {$spare_area($domain) + [um [$master getWidth]] * [um [$master getHeight]]}]
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set tie [expr {[dict exists $cells tie] ? [dict get $cells tie] : ""}]
    if {$tie eq "" || [[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        fail "spare group $group has no tie cell"
        continue
    }
    set low  [[$tie findITerm LO] getNet]
    set high [[$tie findITerm HI] getNet]
    foreach {name cell} $spare_mix {
        if {![dict exists $cells $name] ||
            [[[dict get $cells $name] getMaster] getName] ne "sky130_fd_sc_hd__$cell"} {
            fail "spare group $group lacks its $cell spare_${group}_$name"
            set complete 0
            continue
        }
        if {$name in $used} continue
        foreach iterm [[dict get $cells $name] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq $low} continue
            set pin spare_${group}_$name/[[$iterm getMTerm] getName]
            if {$revision} {
                fail "spare input $pin is off the tie of group $group, and the mapping does not take it"
            } else {
                fail "spare input $pin is not on the group's tie"
            }
            set complete 0
        }
    }

    # Taken flops keep their clock domain but no longer count as spares on
    # either clock. An untaken one keeps D and RESET_B on the tie.
    if {![dict exists $cells flop] || ![is_scan_flop [[dict get $cells flop] getMaster]]} {
        fail "spare group $group has no scan flop"
        set complete 0
    } else {
        set flop [dict get $cells flop]
        set clock [clock_pin $flop]
        if {[clock_domain $clock] ne $domain} {
            fail "spare flop [$flop getName] is clocked from '[clock_domain $clock]', not $domain"
        }
        if {"flop" in $used} {
            incr spare_flops($domain,taken)
        } else {
            incr spare_flops($domain,[behind_gate $clock])
        }
        if {$revision && "flop" ni $used} {
            foreach {pin net} [list D $low RESET_B $high] {
                if {[[$flop findITerm $pin] getNet] eq $net} continue
                fail "spare flop [$flop getName] has $pin off the tie of group $group, and the mapping does not take it"
                set complete 0
            }
        }
    }

    if {$complete} {
        set size [dict size $cells]
        set location [list $group [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
        lappend spare_groups($domain) $location
        if {![llength $used]} { lappend spare_unused($domain) $location }
    }
}

# Reach on the full mix, and what the taken cells cost
set spare_distance 0.0
foreach domain {tx rx ring} { set uncovered($domain) {} }
foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} continue
    set domain [clock_domain [clock_pin $inst]]
    if {$domain ni {tx rx ring}} continue
    lassign [centre $inst] x y
    lassign [nearest_group $spare_groups($domain) $x $y] nearest group
    if {$nearest eq ""} {
        fail "register [$inst getName] has no complete spare group of $domain"
        continue
    }
    set spare_distance [expr {max($spare_distance, $nearest)}]
    if {$nearest > $spare_reach} {
        fail [format "register %s is %.1f um from the nearest %s spare group, over %.0f" \
            [$inst getName] $nearest $domain $spare_reach]
        continue
    }
    lassign [nearest_group $spare_unused($domain) $x $y] after after_group
    if {$after eq "" || $after > $spare_reach} {
        lappend uncovered($domain) [list [$inst getName] $x $y $group $nearest $after_group $after]
    }
}
foreach domain {tx rx} {
    if {!$spare_flops($domain,0) || !$spare_flops($domain,1)} {
        fail "the $domain spare flops are not on both the ungated and the gated clock"
    }
}
set total_area 0.0
foreach domain {tx rx ring} {
    set total_area [expr {$total_area + $spare_area($domain)}]
    set line [format "Spares %-4s: %3d complete groups, %4d cells, %8.1f um2, flops %d ungated, %d gated" $domain \
        [llength $spare_unused($domain)] $spare_count($domain) $spare_area($domain) \
        $spare_flops($domain,0) $spare_flops($domain,1)]
    if {$revision} {
        append line [format ", taken %d cells, %d flops, %d groups on the full mix" \
            $spare_taken($domain) $spare_flops($domain,taken) [llength $spare_groups($domain)]]
    }
    puts $line
}
puts [format "Spares: %.1f um2, largest register distance %.1f um, reach %.0f um" \
    $total_area $spare_distance $spare_reach]

# Coverage after the revision, a figure and no failure. A register with no
# complete group of its domain left at all counts as infinitely far.
proc coverage_line {count label worst} {
    set line [format "Spares after the ECO: %d registers %s without a complete group within %.0f um" \
        $count $label $::spare_reach]
    if {$count} {
        append line ", worst distance " [expr {$worst eq "Inf" ? "none left" : [format "%.1f um" $worst]}]
    }
    puts $line
}

if {$revision} {
    set total 0
    set total_worst 0.0
    foreach domain {tx rx ring} {
        set worst 0.0
        foreach register $uncovered($domain) {
            set after [lindex $register end]
            set worst [expr {max($worst, $after eq "" ? Inf : $after)}]
        }
        incr total [llength $uncovered($domain)]
        set total_worst [expr {max($total_worst, $worst)}]
        coverage_line [llength $uncovered($domain)] "of $domain" $worst
    }
    coverage_line $total "in all" $total_worst

    if {[info exists ::env(SPARE_COVERAGE_REPORT)]} {
        set file [open $::env(SPARE_COVERAGE_REPORT) w]
        puts $file [join {"# register" domain x_um y_um full_mix_group full_mix_um complete_group complete_um} \t]
        foreach domain {tx rx ring} {
            foreach register $uncovered($domain) {
                lassign $register name x y group nearest after_group after
                puts $file [join [list $name $domain [format %.2f $x] [format %.2f $y] spare_$group \
                    [format %.1f $nearest] [expr {$after_group eq "" ? "-" : "spare_$after_group"}] \
                    [expr {$after eq "" ? "-" : [format %.1f $after]}]] \t]
            }
        }
        close $file
        puts "Spare coverage report: $::env(SPARE_COVERAGE_REPORT)"
    }
}

# ------------------------------------------------------------------ Verdict ---
puts [format "Starting utilization %.4f, die aspect %.3f, %d chains" $utilization $aspect $chains]
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL: [llength $failures] faults in $::env(DEF)"
    foreach failure [lrange $failures 0 49] { puts "  $failure" }
    exit 1
}
puts "FLOORPLAN CHECK PASS: $::env(DEF)"
