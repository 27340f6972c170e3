# ----------------------------------------------------------------------------
# metal.tcl
# Metal-only ECO: reconnections routed between held wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

set eco_dir $::env(ECO_DIR)
set routed_def $eco_dir/metal_routed.def
set patched_def $eco_dir/11_final.def
file mkdir $eco_dir/reports

# The router's database is read from the DEF and never saved. The final
# database is read back from the patched DEF in a session of its own,
# because the routed one holds every other net as special wiring.
if {$::env(METAL_STEP) eq "store"} {
    read_def $patched_def
    write_db $eco_dir/11_final.odb
    write_def $eco_dir/metal_readback.def
    exit
}

set base_def $flow_dir/11_final.def
read_def $base_def
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set started [clock milliseconds]

# ---------------------------------------------------------- Reconnections ---
set changes {}
set changed_nets [dict create]

proc find_iterm {inst pin} {
    set handle [$::block findInst $inst]
    if {$handle eq "NULL"} { error "metal: no instance $inst in the layout" }
    set iterm [$handle findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: $inst has no pin $pin" }
    return $iterm
}

proc net_name {net} {
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

# The net on one pin of an instance moves to another of its pins, as from
# the LO to the HI output of a tie cell. Synthesis leaves an unused output
# on a net of its own, which then takes the freed pin.
proc move_net {inst from to} {
    set source [find_iterm $inst $from]
    set target [find_iterm $inst $to]
    set net [$source getNet]
    if {$net eq "NULL"} { error "metal: $inst/$from has no net" }
    set spare [$target getNet]
    if {$spare ne "NULL" && [llength [$spare getITerms]] + [llength [$spare getBTerms]] > 1} {
        error "metal: $inst/$to already drives [net_name $spare]"
    }
    $source disconnect
    if {$spare ne "NULL"} {
        $target disconnect
        $source connect $spare
        dict set ::changed_nets [$spare getName] 1
    }
    $target connect $net
    lappend ::changes [list $inst $from [$net getName] [net_name $spare]] [list $inst $to [net_name $spare] [$net getName]]
    dict set ::changed_nets [$net getName] 1
}

# A pin leaves its net, if it has one, and joins another existing net
proc connect_pin {inst pin name} {
    set iterm [find_iterm $inst $pin]
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "metal: no net $name" }
    if {[$net isSpecial]} { error "metal: $name is a supply net" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::changed_nets [$old getName] 1
    }
    $iterm connect $net
    lappend ::changes [list $inst $pin [net_name $old] $name]
    dict set ::changed_nets $name 1
}

# A spare gate's output, which the spare placement leaves without a net,
# drives a net of its own
proc new_net {inst pin name} {
    set iterm [find_iterm $inst $pin]
    if {![$iterm isOutputSignal]} { error "metal: $inst/$pin is not an output" }
    if {[$iterm getNet] ne "NULL"} { error "metal: $inst/$pin already drives [net_name [$iterm getNet]]" }
    if {[$::block findNet $name] ne "NULL"} { error "metal: a net $name exists" }
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
    lappend ::changes [list $inst $pin - $name]
    dict set ::changed_nets $name 1
    dict set ::new_nets $name 1
}

# The driver and loads of a net, as instance/pin, for the reports
proc net_pins {net} {
    lmap iterm [$net getITerms] { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }
}

# The net on a pin, for changes that name a net by its driver or load
proc net_of {inst pin} {
    set net [[find_iterm $inst $pin] getNet]
    if {$net eq "NULL"} { error "metal: $inst/$pin has no net" }
    return [$net getName]
}

# A spare cell taken into use, with its group and the logic that it stands
# for, for the mapping report and the floorplan check
proc take {inst function} {
    if {[$::block findInst $inst] eq "NULL"} { error "metal: no instance $inst in the layout" }
    if {![regexp {^(spare_[a-z]+_[0-9]+)_} $inst -> group]} { error "metal: $inst is not a spare cell" }
    if {[dict exists $::taken $inst]} { error "metal: $inst is taken twice" }
    dict set ::taken $inst [list $group [[[$::block findInst $inst] getMaster] getName] $function]
}

set new_nets [dict create]
set taken [dict create]
source $::env(METAL_CHANGES)
if {[llength $changes] == 0} { error "metal: $::env(METAL_CHANGES) changes no connection" }

set file [open $eco_dir/reports/metal_connections.tsv w]
puts $file "# instance\tpin\tnet_before\tnet_after"
foreach change $changes { puts $file [join $change "\t"] }
close $file

set file [open $eco_dir/reports/metal_mapping.tsv w]
puts $file "# instance\tgroup\tcell\tfunction"
dict for {inst entry} $taken { puts $file [join [concat [list $inst] $entry] "\t"] }
close $file

# The taken cells' centres, for the layout picture
set file [open $eco_dir/reports/taken_cells.tsv w]
puts $file "# instance\tcell\tx_um\ty_um"
set dbu [$block getDefUnits]
dict for {inst entry} $taken {
    set box [[$block findInst $inst] getBBox]
    puts $file [format "%s\t%s\t%.2f\t%.2f" $inst [lindex $entry 1] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $file

# Every pin of every changed net, for the timing of its sinks
set file [open $eco_dir/reports/metal_net_pins.tsv w]
puts $file "# net\tnew\tpins"
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    puts $file "$name\t[dict exists $new_nets $name]\t[join [net_pins $net] { }]"
}
close $file

# The changed nets lose their old wires and are routed anew as a whole
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
}

# -------------------------------------------------------------- Held wires ---
# The router moves wires of other nets to make way for new ones, whatever
# their wire type. Every other net therefore becomes special, with each of
# its segments and vias as a special box of the same size, so that it is a
# fixed shape to the router.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held_nets $net
}
puts "Metal ECO: [llength $held_nets] nets held as $held_shapes special shapes,\
    [dict size $changed_nets] nets to route, [expr {([clock milliseconds] - $started) / 1000.0}] s"

# ----------------------------------------------------------------- Routing ---
# Each layer that the new wires use is one more mask to make, so the
# changed nets are routed on the lowest layers that close, up to the flow's
# met4. Detailed routing may cure antennas with diodes, which would add
# cells, so the antenna check stands after it.
foreach top_layer {met2 met3 met4} {
    set_routing_layers -signal met1-$top_layer
    global_route -congestion_report_file $eco_dir/reports/metal_congestion.rpt -allow_congestion

    set drc_report $eco_dir/reports/metal_route_drc.rpt
    file delete $drc_report
    detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
        set report [open $drc_report]
        set violations [regexp -all {violation type:} [read $report]]
        close $report
    }
    set antennas 0
    foreach name [dict keys $changed_nets] {
        incr antennas [check_antennas -net $name]
    }
    puts "Metal ECO: route up to $top_layer leaves $violations violations and $antennas antenna violations"
    if {$violations == 0 && $antennas == 0} break
    if {$top_layer eq "met4"} { error "metal: the changed nets do not route clean, see $drc_report" }
    foreach name [dict keys $changed_nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $net clearGuides
    }
}
if {[llength [$block getInsts]] != $start_cells} {
    error "metal: routing changed the cell count from $start_cells to [llength [$block getInsts]]"
}
puts "Metal ECO: routed in [expr {([clock milliseconds] - $started) / 1000.0}] s"

# Special wires are written as paths, which patches of odd size cannot be.
# Only the changed nets are read from this DEF, so the held wires go first.
foreach net $held_nets { $net destroySWires }
write_def $routed_def

# ------------------------------------------------------------------ Splice ---
# The patched DEF is the base DEF, line for line, with the entries of the
# changed nets taken from the routed DEF. DEF escapes brackets in names.
proc net_entries {path names} {
    set entries [dict create]
    set file [open $path]
    set inside 0
    set name ""
    while {[gets $file line] >= 0} {
        if {!$inside} {
            if {[string match "NETS *" $line]} { set inside 1 }
            continue
        }
        if {$line eq "END NETS"} break
        if {$name eq "" && [regexp {^    - (\S+)} $line -> escaped]} {
            set name [string map {\\ ""} $escaped]
            set text ""
            if {![dict exists $names $name]} { set name "" }
        }
        if {$name eq ""} continue
        append text $line "\n"
        if {[string match "*;" $line]} {
            dict set entries $name $text
            set name ""
        }
    }
    close $file
    return $entries
}

# Names in the database keep the escapes of the netlist, and DEF names
# are compared without them
set wanted [dict create]
foreach name [dict keys $changed_nets] { dict set wanted [string map {\\ ""} $name] 1 }
set added [dict create]
foreach name [dict keys $new_nets] { dict set added [string map {\\ ""} $name] 1 }
set routed [net_entries $routed_def $wanted]
if {[dict size $routed] != [dict size $wanted]} {
    error "metal: the routed DEF holds [dict size $routed] of the [dict size $changed_nets] changed nets"
}
set file [open $eco_dir/reports/metal_nets.tsv w]
puts $file "# net\tlayers\tvias"
dict for {name text} $routed {
    set used [lsort -unique [lmap {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $text] { set layer }]]
    set vias [regexp -all {\) \S+_PR} $text]
    puts $file "$name\t[join $used ,]\t$vias"
}
close $file

# Nets that the base lacks go at the end of the NETS section, whose count
# grows by theirs.
set in [open $base_def]
set out [open $patched_def w]
set inside 0
set skipping 0
set spliced 0
while {[gets $in line] >= 0} {
    if {$skipping} {
        if {[string match "*;" $line]} { set skipping 0 }
        continue
    }
    if {[regexp {^NETS (\d+) ;$} $line -> count]} {
        set inside 1
        set line "NETS [expr {$count + [dict size $added]}] ;"
    }
    if {$line eq "END NETS"} {
        set inside 0
        foreach name [dict keys $added] {
            puts -nonewline $out [dict get $routed $name]
            incr spliced
        }
    }
    if {$inside && [regexp {^    - (\S+)} $line -> escaped] && [dict exists $routed [string map {\\ ""} $escaped]]} {
        puts -nonewline $out [dict get $routed [string map {\\ ""} $escaped]]
        incr spliced
        set skipping [expr {![string match "*;" $line]}]
        continue
    }
    puts $out $line
}
close $in
close $out
if {$spliced != [dict size $routed]} {
    error "metal: $spliced of [dict size $routed] routed nets found in $base_def or added"
}
puts "Metal ECO: [llength $changes] pins reconnected, $spliced net entries replaced in $patched_def"
