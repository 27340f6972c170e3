# ----------------------------------------------------------------------------
# eco.tcl
# Functional ECO on the routed release 1.1 database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow registers.tcl]

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports
read_db $flow_dir/11_final.odb
remove_fillers
read_modes
set_extraction_rules_file $rules_dir/rules.openrcx.sky130A.max.calibre
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*}

set db    [ord::get_db]
set block [ord::get_db_block]
set start_insts [dict create]
foreach inst [$block getInsts] { dict set start_insts [$inst getName] 1 }

# ---------------------------------------------------------------- Edits ---
set new_cells   {}
set new_flops   {}
set touched     {}
set detached    {}
set tie_count   0

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
    return $inst
}

proc attach {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::detached $old
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

proc eco_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
    lappend ::new_cells $name
}

proc eco_flop {name master} {
    set twin [regsub {^sky130_fd_sc_hd__} $master sky130_fd_sc_hd__s]
    eco_cell $name $twin
    lappend ::new_flops $name
}

proc eco_connect {inst pin net} {
    set handle [$::block findNet $net]
    if {$handle eq "NULL"} { error "eco: no net $net" }
    attach $inst $pin $handle
}

set taps [dict create]
proc eco_connect_driver {inst pin driver driver_pin} {
    set iterm [[find_inst $driver] findITerm $driver_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_[regsub -all {[^A-Za-z0-9_]} $driver _]_$driver_pin"]
        $iterm connect $net
    }
    attach $inst $pin $net
    dict lappend ::taps [list $driver $driver_pin] [list $inst $pin]
}

# An input port that drives a single buffer passes its loads to the
# buffer's output, so new loads go there too.
proc eco_connect_port {inst pin port} {
    set net [[$::block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {__(clk)?buf_} [[$buffer getMaster] getName]]} {
            set net [[$buffer findITerm X] getNet]
        }
    }
    attach $inst $pin $net
}

proc eco_connect_tie {inst pin level} {
    set name eco_tie_[incr ::tie_count]
    eco_cell $name sky130_fd_sc_hd__conb_1
    set net [odb::dbNet_create $::block ${name}_$level]
    [[find_inst $name] findITerm $level] connect $net
    attach $inst $pin $net
}

set sibling_requests {}
proc eco_connect_sibling {inst pin candidates} {
    lappend ::sibling_requests [list $inst $pin $candidates]
}

set references {}
set members {}
proc eco_reference {register names} {
    dict set ::references $register $names
}
proc eco_member {gate register} {
    dict lappend ::members $gate $register
}

# The router follows every edit from here on, so only the nets that change
# are routed again.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental

source $eco_dir/edits.tcl
puts "ECO edits: [llength $new_cells] new cells, [llength $new_flops] of them flip-flops"

# ------------------------------------------------------- Placement goals ---
# A cone's cells start at the centre of the registers that it reads and
# writes. The placer then finds legal sites next to that point.
proc centre {names} {
    set x 0
    set y 0
    set count 0
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] eq "NONE" || $name in $::new_cells} continue
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set goal [dict create]
dict for {register names} $references {
    set point [centre $names]
    if {$point eq ""} { error "eco: no placed reference for $register" }
    dict set goal $register $point
}

proc put {name point} {
    set inst [find_inst $name]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

foreach name $new_flops { put $name [dict get $goal $name] }
dict for {gate registers} $members {
    set x 0
    set y 0
    foreach register $registers {
        lassign [dict get $goal $register] gx gy
        incr x $gx
        incr y $gy
    }
    put $gate [list [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]
}

# Each new cell then moves to the centre of the pins that it connects to,
# over a few rounds, so a cone spreads along its wires from the registers
# that it reads to the one that it writes instead of piling up at one point.
# Nets of more than 16 pins pull only through their driver.
set neighbours [dict create]
foreach name $new_cells {
    set pulls {}
    foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set others [$net getITerms]
        foreach other $others {
            set inst [$other getInst]
            if {[$inst getName] eq $name} continue
            if {[llength $others] > 16 && ![$other isOutputSignal]} continue
            lappend pulls $inst
        }
    }
    dict set neighbours $name $pulls
}
for {set round 0} {$round < 30} {incr round} {
    dict for {name pulls} $neighbours {
        if {$name in $new_flops || [llength $pulls] == 0} continue
        set x 0
        set y 0
        foreach inst $pulls {
            lassign [$inst getLocation] px py
            incr x $px
            incr y $py
        }
        [find_inst $name] setLocation [expr {$x / [llength $pulls]}] [expr {$y / [llength $pulls]}]
    }
}

foreach name $new_cells {
    if {[[find_inst $name] getPlacementStatus] eq "NONE"} {
        error "eco: $name has no placement goal"
    }
}

proc distance {a b} {
    set pa [[find_inst $a] getLocation]
    set pb [[find_inst $b] getLocation]
    expr {abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1])}
}

# ------------------------------------------------------------------ Taps ---
# A new load far from an existing driver would slow that driver's own
# paths, so the new loads of such a net hang from a buffer of their own
# beside the driver.
set tap_reach 60000
set tap_count 0
dict for {source loads} $taps {
    lassign $source driver driver_pin
    set far 0
    foreach load $loads {
        if {[distance $driver [lindex $load 0]] > $tap_reach} { set far 1 }
    }
    if {!$far} continue
    set name eco_tap_[incr tap_count]
    eco_cell $name sky130_fd_sc_hd__buf_2
    set net [[[find_inst $driver] findITerm $driver_pin] getNet]
    set output [odb::dbNet_create $block ${name}_x]
    [[find_inst $name] findITerm A] connect $net
    [[find_inst $name] findITerm X] connect $output
    foreach load $loads {
        lassign $load inst pin
        set iterm [[find_inst $inst] findITerm $pin]
        $iterm disconnect
        $iterm connect $output
    }
    lappend touched $output
    put $name [[find_inst $driver] getLocation]
}
puts "ECO taps: $tap_count buffers in front of new loads over [expr {$tap_reach / 1000}] um from their driver"

# -------------------------------------------------- Clock, reset and scan ---
# A new register takes the clock and reset nets of the nearest existing
# register that the new netlist puts on the same nets, and joins that
# register's scan chain right after it.

set chain_after [dict create]
foreach request $sibling_requests {
    lassign $request inst pin candidates
    set best ""
    foreach candidate $candidates {
        if {[$block findInst $candidate] eq "NULL" || $candidate in $new_cells} continue
        set reach [distance $inst $candidate]
        if {$best eq "" || $reach < $best_reach} {
            set best $candidate
            set best_reach $reach
        }
    }
    if {$best eq ""} { error "eco: no existing register shares $pin with $inst" }
    attach $inst $pin [[[find_inst $best] findITerm $pin] getNet]
    if {$pin eq "CLK"} {
        attach $inst SCE [[[find_inst $best] findITerm SCE] getNet]
        dict set chain_after $inst $best
        puts "ECO clock: $inst takes the clock net of $best, [expr {$best_reach / 1000.0}] um away"
    }
}

# Scan path loads of a register's output: its successor's SCD, the scan-out
# gate, or a buffer in front of either
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || [string match u_scan_out.* [$inst getName]]} {
            lappend found $iterm
        } elseif {[regexp {__(buf|dlygate|clkbuf)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [llength [scan_loads $output]]} { lappend found $iterm }
        }
    }
    return $found
}

dict for {inst previous} $chain_after {
    set previous_q [[[find_inst $previous] findITerm Q] getNet]
    set moved [scan_loads $previous_q]
    if {[llength $moved] != 1} { error "eco: $previous has [llength $moved] scan successors" }
    set own_q [[[find_inst $inst] findITerm Q] getNet]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $own_q
    }
    attach $inst SCD $previous_q
    lappend touched $own_q
    puts "ECO scan: $inst follows $previous"
}

# ----------------------------------------------------------- Dead logic ---
# Cells of the old cones that now drive nothing go, with the antenna diodes
# on their nets.
proc is_removable {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    if {$name in $::new_cells || [is_flop $master] || [$master isBlock]} { return 0 }
    if {![string match sky130_fd_sc_hd__* [$master getName]] || [string match u_* $name]} { return 0 }
    return [expr {![regexp {__(tap|fill|decap|diode|conb|clk)} [$master getName]]}]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
        lappend loads $iterm
    }
    return [concat $loads [$net getBTerms]]
}

set removed {}
set queue [lsort -unique $detached]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}] || [llength [loads_of $net]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_removable $driver]} continue
    set used 0
    foreach iterm [$driver getITerms] {
        set output [$iterm getNet]
        if {[$iterm isOutputSignal] && $output ne "NULL" && [llength [loads_of $output]]} { set used 1 }
    }
    if {$used} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} { lappend queue $input }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $driver && [string match *__diode_* [[$inst getMaster] getName]]} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set file [open $eco_dir/reports/removed_cells.txt w]
foreach name [lsort $removed] { puts $file $name }
close $file
puts "ECO removed: [llength $removed] cells that drive nothing"

# ------------------------------------------------------------ Placement ---
# Only the new cells move: every other instance is locked while the
# legalizer runs, and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_insts [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__conb_1} -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose


# ------------------------------------------------------------ New wires ---
# Copied gates were sized for the short wires of a new placement. Every old
# cell and net is held while repair buffers and resizes the new ones, so
# nothing of the start layout changes.
estimate_parasitics -placement
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set new_nets [dict create]
foreach name $new_cells {
    foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set new_nets [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0.2
foreach mode $modes {
    set_mode $mode
    repair_timing -hold -hold_margin 0.10
}
set_mode func
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# Repair adds cells and takes out copied buffers that it finds needless.
# The new cells are what the start layout lacks, and no start cell may have
# gone beyond the dead logic.
set new_cells {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_insts $name]} { lappend new_cells $name }
}
set new_flops [lmap name $new_flops { expr {[dict exists $present $name] ? $name : [error "eco: $name was removed"]} }]
set gone 0
dict for {name value} $start_insts {
    if {![dict exists $present $name] && $name ni $removed && ![string match FILLER_* $name]} {
        puts "ECO error: start cell $name is gone"
        incr gone
    }
}
if {$gone} { error "eco: repair took out $gone cells of the start layout" }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_insts [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set file [open $eco_dir/reports/new_cells.tsv w]
puts $file "# cell\tmaster\tx_um\ty_um"
foreach name [lsort $new_cells] {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    puts $file [format "%s\t%s\t%.2f\t%.2f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $file

# --------------------------------------------------------- Timing estimate ---
# Worst paths of the whole layout and through the new cells, on placement
# estimates, before routing
proc report_eco_paths {stage} {
    set through [get_cells $::new_cells]
    set path $::eco_dir/reports/${stage}_paths.rpt
    file delete -force $path
    foreach scene {func_ss capture_ss shift_ss func_ff shift_ff} {
        foreach side {max min} {
            report_checks -scenes $scene -path_delay $side -digits 3 >> $path
            report_checks -scenes $scene -path_delay $side -through $through -digits 3 >> $path
        }
    }
}
estimate_parasitics -placement
report_scenes
report_eco_paths placed

# ------------------------------------------------------------- Routing ---
set rerouted {}
foreach net [lsort -unique $touched] {
    if {[catch {$net getName} name]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
foreach name $new_cells {
    foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend rerouted [$net getName]
        }
    }
}
puts "ECO nets: [llength [lsort -unique $rerouted]] with their wires taken off"
global_route -end_incremental -congestion_report_file $eco_dir/reports/groute_congestion.rpt

# Antennas are judged on the routed wires. Each round that leaves a
# violation adds diodes and routes again.
for {set round 1} {1} {incr round} {
    set drc_report $eco_dir/reports/route_drc_$round.rpt
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_report -verbose 1
    set report [open $drc_report]
    set violations [regexp -all {violation type:} [read $report]]
    close $report
    if {$violations} { error "eco: detailed route leaves $violations violations, see $drc_report" }
    set antennas [check_antennas]
    puts "ECO route round $round: $antennas antenna violations"
    if {$antennas == 0} break
    if {$round == 3} { error "eco: antenna violations remain after three rounds" }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
}
check_wiring

# ------------------------------------------------------------------ Fill ---
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
check_placement -verbose

# ---------------------------------------------------------- Scan chains ---
# The chain report of stitching, with each new register after the one
# that it follows
set listing [open $flow_dir/scan_chains.lst]
set entries [split [string trim [read $listing]] "\n"]
close $listing
set after [dict create]
dict for {inst previous} $chain_after { dict set after $previous $inst }
set out [open $eco_dir/scan_chains.lst w]
set lengths [dict create]
foreach entry $entries {
    lassign [split $entry " "] chain name
    puts $out $entry
    dict incr lengths $chain
    if {[dict exists $after $name]} {
        puts $out "$chain [dict get $after $name]"
        dict incr lengths $chain
        dict set last_of $chain [dict get $after $name]
    } else {
        dict set last_of $chain $name
    }
}
close $out
set report [open $flow_dir/scan_chains.tsv]
set rows [split [string trim [read $report]] "\n"]
close $report
set out [open $eco_dir/scan_chains.tsv w]
foreach row $rows {
    if {[string match #* $row]} {
        puts $out $row
        continue
    }
    lassign [split $row "\t"] chain domain length first last
    set length [dict get $lengths $chain]
    if {$length > 500} { error "eco: chain $chain grows to $length flops" }
    puts $out [join [list $chain $domain $length $first [dict get $last_of $chain]] "\t"]
}
close $out

# ---------------------------------------------------------------- Write ---
estimate_parasitics -placement
report_scenes
write_db  $eco_dir/11_final.odb
write_def $eco_dir/11_final.def
