# ----------------------------------------------------------------------------
# sram_groups.tcl
# Regions that keep SRAM port registers beside their pins
# ----------------------------------------------------------------------------

# Sourced by global_place.tcl on the loaded design.

set sram_block [ord::get_db_block]
set sram_dbu   [$sram_block getDefUnits]
set sram_core  [$sram_block getCoreArea]
set sram_row   [expr {round(2.72 * $sram_dbu)}]
set sram_site  [expr {round(0.46 * $sram_dbu)}]

# Flop area over box area. The read-data multiplexers and the input logic of
# each port join the flops in the box without belonging to its group.
set sram_density 0.4

# ------------------------------------------------------------ Ports ---
set sram_ports {
    0 {dout0} {addr0 din0 csb0 web0 wmask0}
    1 {dout1} {addr1 csb1}
}

set sram_macros {}
foreach inst [$sram_block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_*_ram*.u_macro [$inst getName]]} {
        lappend sram_macros $inst
    }
}
if {[llength $sram_macros] != 7} {
    error "found [llength $sram_macros] SRAM macros, not 7"
}

# ---------------------------------------------------------- Registers ---
set sram_sequential {}
foreach cell [all_registers -cells] {
    dict set sram_sequential [get_property $cell ref_name] 1
}

proc sram_is_flop {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [dict exists $::sram_sequential [$master getName]]}
}

proc sram_stops {inst} {
    expr {[[$inst getMaster] isBlock] || [dict exists $::sram_sequential [[$inst getMaster] getName]]}
}

proc sram_signal_pins {inst output} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# Flops reached from a net through combinational cells only, forward to the
# loads or backward to the drivers, and through at most reach cells
proc sram_cone {net forward reach} {
    set flops {}
    set seen {}
    set nets [list $net]
    set level 0
    while {[llength $nets] && $level <= $reach} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[sram_is_flop $inst]} {
                    dict set flops $inst 1
                    continue
                }
                if {[sram_stops $inst]} continue
                foreach pin [sram_signal_pins $inst $forward] { lappend next [$pin getNet] }
            }
        }
        set nets $next
        incr level
    }
    dict keys $flops
}

# ------------------------------------------------------------- Faces ---
# Positions along the macro outline, anticlockwise from the lower left
# corner: south, east, north, then west face.
proc sram_outline {macro} {
    set box [$macro getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc sram_faces {macro} {
    lassign [sram_outline $macro] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    dict create south [list 0 $width] east [list $width [expr {$width + $height}]] \
        north [list [expr {$width + $height}] [expr {2 * $width + $height}]] \
        west [list [expr {2 * $width + $height}] [expr {2 * ($width + $height)}]]
}

proc sram_position {macro x y} {
    lassign [sram_outline $macro] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set gaps [list [expr {$y - $y0}] south [expr {$x1 - $x}] east [expr {$y1 - $y}] north [expr {$x - $x0}] west]
    set face [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
    switch $face {
        south { expr {$x - $x0} }
        east  { expr {$width + $y - $y0} }
        north { expr {$width + $height + $x1 - $x} }
        west  { expr {2 * $width + $height + $y1 - $y} }
    }
}

# Coordinate along the face of an outline position: x on south and north, y
# on east and west
proc sram_along {macro face position} {
    lassign [sram_outline $macro] x0 y0 x1 y1
    lassign [dict get [sram_faces $macro] $face] start
    set offset [expr {$position - $start}]
    switch $face {
        south { expr {$x0 + $offset} }
        east  { expr {$y0 + $offset} }
        north { expr {$x1 - $offset} }
        west  { expr {$y1 - $offset} }
    }
}

proc sram_hard_blockage {x y} {
    foreach blockage [$::sram_block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

# A face is open when the core beside its middle holds no hard blockage
proc sram_open {macro face} {
    lassign [sram_outline $macro] x0 y0 x1 y1
    set step $::sram_site
    switch $face {
        south { set x [expr {($x0 + $x1) / 2}]; set y [expr {$y0 - $step}] }
        north { set x [expr {($x0 + $x1) / 2}]; set y [expr {$y1 + $step}] }
        west  { set x [expr {$x0 - $step}]; set y [expr {($y0 + $y1) / 2}] }
        east  { set x [expr {$x1 + $step}]; set y [expr {($y0 + $y1) / 2}] }
    }
    set core $::sram_core
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 0 }
    expr {![sram_hard_blockage $x $y]}
}

# The open face nearest to a pin around the outline, the pin's place along
# it and the face's own coordinate
proc sram_exit {macro iterm} {
    lassign [$iterm getAvgXY] found x y
    set position [sram_position $macro $x $y]
    lassign [sram_outline $macro] x0 y0 x1 y1
    set perimeter [expr {2 * ($x1 - $x0 + $y1 - $y0)}]
    set best ""
    dict for {face span} [sram_faces $macro] {
        if {![sram_open $macro $face]} continue
        lassign $span start end
        if {$position >= $start && $position <= $end} {
            set cost 0
            set nearest $position
        } else {
            set cost ""
            foreach corner [list $start $end] {
                set distance [expr {abs($position - $corner)}]
                set distance [expr {min($distance, $perimeter - $distance)}]
                if {$cost eq "" || $distance < $cost} {
                    set cost $distance
                    set nearest $corner
                }
            }
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set level [lindex [list $y0 $x1 $y1 $x0] [lsearch {south east north west} $face]]
            set best [list $cost $face [sram_along $macro $face $nearest] $level]
        }
    }
    if {$best eq ""} {
        error "[$macro getName] has no open face"
    }
    lrange $best 1 3
}

# ------------------------------------------------------------ Cones ---
# A flop more than sram_reach cells from the pin is control logic ahead of
# the port, such as the command buffer's pointer compare. A flop whose output
# also reaches more than sram_readers other flops is a signal of its unit,
# such as the ring's flit register. Either stays free, because a box beside
# the port would pull it away from the logic around it, across the macro row.
# Boxes that held them split the ring's command logic, and global routing
# overflowed in the channel beside the command memory.
set sram_reach 2
set sram_readers 8

proc sram_read_by {flop} {
    set readers {}
    foreach pin [sram_signal_pins $flop 1] {
        foreach reader [sram_cone [$pin getNet] 1 1000000] { dict set readers $reader 1 }
    }
    dict unset readers $flop
    dict size $readers
}

# owner: the ports whose pins each flop reaches; exits: the faces and
# places of those pins
set sram_busy {}
foreach macro $sram_macros {
    foreach {port reads writes} $sram_ports {
        set key "[$macro getName] $port"
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^([a-z]+[0-9])} [[$iterm getMTerm] getName] -> pins]} continue
            if {$pins in $reads} {
                set flops [sram_cone $net 1 $sram_reach]
            } elseif {$pins in $writes} {
                set flops {}
                foreach flop [sram_cone $net 0 $sram_reach] {
                    if {![dict exists $sram_busy $flop]} { dict set sram_busy $flop [sram_read_by $flop] }
                    if {[dict get $sram_busy $flop] <= $sram_readers} { lappend flops $flop }
                }
            } else {
                continue
            }
            if {![llength $flops]} continue
            set exit [sram_exit $macro $iterm]
            foreach flop $flops {
                if {![info exists sram_owner($flop)] || $key ni $sram_owner($flop)} {
                    lappend sram_owner($flop) $key
                }
                lappend sram_exits($flop,$key) $exit
            }
        }
    }
}

# ------------------------------------------------------------ Groups ---
# A flop of one port goes to the face that most of its pins leave by, with
# the span of those pins' places along it. A flop of several ports whose pins
# all leave by faces in one line, such as the receive write data of the four
# code memories, is shared along that line. Any other stays free, because a
# box beside one port would stretch the paths to the others.
set sram_free {}
foreach flop [array names sram_owner] {
    if {[llength $sram_owner($flop)] > 1} {
        set faces {}
        set places {}
        foreach key $sram_owner($flop) {
            foreach exit $sram_exits($flop,$key) {
                dict set faces [lindex $exit 0] [lindex $exit 2] 1
                lappend places [lindex $exit 1]
            }
        }
        set face [lindex [dict keys $faces] 0]
        if {[dict size $faces] == 1 && [dict size [dict get $faces $face]] == 1} {
            set level [lindex [dict keys [dict get $faces $face]] 0]
            lappend sram_shared([list $face $level]) \
                [list $flop [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
        } else {
            lappend sram_free $flop
        }
        continue
    }
    set key [lindex $sram_owner($flop) 0]
    set votes {}
    foreach exit $sram_exits($flop,$key) { dict incr votes [lindex $exit 0] }
    set face [lindex [lsort -stride 2 -integer -index 1 -decreasing $votes] 0]
    set places {}
    foreach exit $sram_exits($flop,$key) {
        if {[lindex $exit 0] eq $face} { lappend places [lindex $exit 1] }
    }
    lappend sram_member([list {*}$key $face]) \
        [list $flop [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
}

proc sram_snap {value origin pitch direction} {
    set steps [expr {double($value - $origin) / $pitch}]
    set steps [expr {$direction > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$origin + round($steps) * $pitch}
}

proc sram_overlaps {x0 y0 x1 y1} {
    set boxes [lmap blockage [$::sram_block getBlockages] { $blockage getBBox }]
    foreach region [$::sram_block getRegions] { lappend boxes {*}[$region getBoundaries] }
    foreach box $boxes {
        if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} { return $box }
    }
    return ""
}

# Box outside a face: along the face over the pins' places, at least as
# long as deep but within limits, and as deep as the flops' area needs. least
# gives the shortest length and depth. The box starts at the face, or beyond
# any blockage or region along it.
proc sram_box {macro face low high area least limits} {
    lassign [sram_outline $macro] x0 y0 x1 y1
    lassign $limits first last
    lassign $least shortest least
    set core $::sram_core
    set length [expr {min(max($high - $low, sqrt($area), $shortest), $last - $first)}]
    set low  [expr {max($first, min(($low + $high - $length) / 2.0, $last - $length))}]
    set high [expr {$low + $length}]
    if {$face in {south north}} {
        set low  [sram_snap $low  [$core xMin] $::sram_site 1]
        set high [sram_snap $high [$core xMin] $::sram_site -1]
        set depth [expr {max($least, $area / ($high - $low))}]
        if {$face eq "south"} {
            set near [sram_snap $y0 [$core yMin] $::sram_row -1]
            while {[set box [sram_overlaps $low [expr {$near - $depth}] $high $near]] ne ""} {
                set near [sram_snap [$box yMin] [$core yMin] $::sram_row -1]
            }
            set far [sram_snap [expr {$near - $depth}] [$core yMin] $::sram_row -1]
            return [list $low [expr {max($far, [$core yMin])}] $high $near]
        }
        set near [sram_snap $y1 [$core yMin] $::sram_row 1]
        while {[set box [sram_overlaps $low $near $high [expr {$near + $depth}]]] ne ""} {
            set near [sram_snap [$box yMax] [$core yMin] $::sram_row 1]
        }
        set far [sram_snap [expr {$near + $depth}] [$core yMin] $::sram_row 1]
        return [list $low $near $high [expr {min($far, [$core yMax])}]]
    }
    set low  [sram_snap $low  [$core yMin] $::sram_row 1]
    set high [sram_snap $high [$core yMin] $::sram_row -1]
    set depth [expr {max($least, $area / ($high - $low))}]
    if {$face eq "west"} {
        set near [sram_snap $x0 [$core xMin] $::sram_site -1]
        while {[set box [sram_overlaps [expr {$near - $depth}] $low $near $high]] ne ""} {
            set near [sram_snap [$box xMin] [$core xMin] $::sram_site -1]
        }
        set far [sram_snap [expr {$near - $depth}] [$core xMin] $::sram_site -1]
        return [list [expr {max($far, [$core xMin])}] $low $near $high]
    }
    set near [sram_snap $x1 [$core xMin] $::sram_site 1]
    while {[set box [sram_overlaps $near $low [expr {$near + $depth}] $high]] ne ""} {
        set near [sram_snap [$box xMax] [$core xMin] $::sram_site 1]
    }
    set far [sram_snap [expr {$near + $depth}] [$core xMin] $::sram_site 1]
    list $near $low [expr {min($far, [$core xMax])}] $high
}

proc sram_um {value} { format %.2f [expr {double($value) / $::sram_dbu}] }

# One box for each run of pins up to sram_segment long, so that no flop sits
# far along the face from its own pin. Neighbouring boxes meet halfway
# between their pins.
set sram_segment [expr {100 * $sram_dbu}]

proc sram_group {label macro face flops low high limits} {
    set area 0.0
    set widest 0
    foreach flop $flops {
        set master [$flop getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        set widest [expr {max($widest, [$master getWidth])}]
    }
    set area [expr {$area / $::sram_density}]
    # Taps stand in the rows every 14 um, so a box row shorter than a few
    # flops can leave no piece wide enough for one.
    if {$face in {south north}} {
        set least [list [expr {3 * $widest}] [expr {2 * $::sram_row}]]
    } else {
        set least [list [expr {2 * $::sram_row}] [expr {3 * $widest}]]
    }
    lassign [sram_box $macro $face $low $high $area $least $limits] x0 y0 x1 y1

    set region [odb::dbRegion_create $::sram_block $label]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $label]
    foreach flop $flops { $group addInst $flop }
    puts [format "SRAM group %-28s %3d flops  box %8s %7s %8s %7s  density %.2f" $label [llength $flops] \
        [sram_um $x0] [sram_um $y0] [sram_um $x1] [sram_um $y1] \
        [expr {$area * $::sram_density / (double($x1 - $x0) * ($y1 - $y0))}]]
}

foreach entry [lsort [array names sram_member]] {
    lassign $entry name port face
    set macro [$sram_block findInst $name]
    lassign [sram_outline $macro] x0 y0 x1 y1
    set ends [expr {$face in {south north} ? [list $x0 $x1] : [list $y0 $y1]}]

    set segments {}
    set current {}
    foreach member [lsort -integer -index 1 $sram_member($entry)] {
        lassign $member flop low high
        if {[llength $current] && $high - [lindex $current 1] > $sram_segment} {
            lappend segments $current
            set current {}
        }
        if {![llength $current]} {
            set current [list {} $low $high]
        }
        lset current 0 [concat [lindex $current 0] [list $flop]]
        lset current 2 [expr {max([lindex $current 2], $high)}]
    }
    lappend segments $current

    set count [llength $segments]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $segments $index] flops low high
        set first [lindex $ends 0]
        set last [lindex $ends 1]
        if {$index > 0} {
            set first [expr {([lindex $segments $index-1 2] + $low) / 2}]
        }
        if {$index < $count - 1} {
            set last [expr {($high + [lindex $segments $index+1 1]) / 2}]
        }
        set label "[lindex [split $name .] 0]_port${port}_${face}_$index"
        sram_group $label $macro $face $flops $low $high [list $first $last]
    }
}

# Shared flops go beyond the port boxes, over the whole span of their pins
set index 0
foreach entry [lsort [array names sram_shared]] {
    lassign $entry face level
    set members $sram_shared($entry)
    set low  [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
    set high [tcl::mathfunc::max {*}[lmap member $members { lindex $member 2 }]]
    set owner [lindex $sram_owner([lindex $members 0 0]) 0 0]
    sram_group "shared_${face}_$index" [$sram_block findInst $owner] $face \
        [lmap member $members { lindex $member 0 }] $low $high [list $low $high]
    incr index
}

# ------------------------------------------------------- Free flops ---
set free_count [llength $sram_free]
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram_free] {
    puts "SRAM free [$flop getName]: [join [lmap key $sram_owner($flop) { join $key " port " }] {, }]"
}
dict for {flop readers} $sram_busy {
    if {$readers > $sram_readers} {
        puts "SRAM free [$flop getName]: read by $readers flops"
        incr free_count
    }
}
puts "SRAM free flops: $free_count"
