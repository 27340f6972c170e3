# ----------------------------------------------------------------------------
# metal_paths.tcl
# Length and sink slack of the nets that a metal ECO changed
# ----------------------------------------------------------------------------
# Run by the layout tool with FLOW_DIR (the layout's flow folder), CORNER
# (ss or ff), NETS (metal_net_pins.tsv of the ECO) and REPORT in the
# environment. One corner a session, because a session with both mixes the
# corners in the generated clocks' latency.

source [file join [file dirname [info script]] .. flow setup.tcl]

set corner $::env(CORNER)
if {$corner ni {ss ff}} { error "metal_paths: CORNER must be ss or ff, not $corner" }
set spef $flow_dir/spef/$corner.spef
if {![file exists $spef]} { error "metal_paths: no parasitics $spef" }

read_db $flow_dir/11_final.odb
if {$corner eq "ff"} { read_liberty $kit/sky130_fd_sc_hd/lib/$corner_lib(ff).lib }
foreach mode $modes { set_mode $mode }
foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $corner_lib($corner) $sram_libs]
}
set clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $constraints/prut_rcg_$mode.sdc
}
foreach mode $modes {
    read_spef -corner ${mode}_$corner $spef
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Routed length of a net in um, vias left out
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set length 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set width  [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        incr length [expr {max($width, $height) - min($width, $height)}]
    }
    return [expr {double($length) / $::dbu}]
}

# Worst slack of the paths through a sink pin, or ending on it for a
# register's or macro's pin; "-" where no constrained path passes
proc worst {pin scene side} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] || [get_property $cell is_macro]} {
        set paths [find_timing_paths -to $pin -scenes $scene -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -through $pin -scenes $scene -path_delay $side -group_path_count 1]
    }
    set slack ""
    foreach path $paths {
        set value [expr {[$path slack] * 1e9}]
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    return [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
}

set out [open $::env(REPORT) w]
set scenes [lmap mode $modes { list ${mode}_$corner }]
puts $out "# net\tlength_um\tsink\t[join [lmap scene $scenes { format "setup_%s\thold_%s" $scene $scene }] \t]"
set report [open $::env(NETS)]
set nets 0
set sinks 0
foreach line [split [read $report] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    set name [lindex [split $line "\t"] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $out "$name\t-\t-"
        continue
    }
    incr nets
    set length [format %.1f [wire_length $net]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [[$iterm getInst] getName]
        set pin_name [[$iterm getMTerm] getName]
        set pin [sta::find_pin "$inst/$pin_name"]
        if {$pin eq "NULL" || $pin eq ""} { error "metal_paths: the timer has no pin $inst/$pin_name" }
        set row [list $name $length $inst/$pin_name]
        foreach scene $scenes {
            lappend row [worst $pin $scene max] [worst $pin $scene min]
        }
        puts $out [join $row \t]
        incr sinks
    }
}
close $report
close $out
if {$nets == 0} { error "metal_paths: none of the nets in $::env(NETS) is in the layout" }
puts "metal_paths: $nets nets, $sinks sinks at $corner in [file normalize $::env(REPORT)]"
