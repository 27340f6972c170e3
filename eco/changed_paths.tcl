# ----------------------------------------------------------------------------
# changed_paths.tcl
# Worst paths into the ECO's registers on extracted wires
# ----------------------------------------------------------------------------
# Run by the layout tool, with FLOW_DIR (the layout's flow folder),
# REGISTERS (the cone report of eco/cones.py) and REPORT in the environment

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $flow_dir/11_final.odb
read_modes
foreach mode $modes {
    read_spef -corner ${mode}_ss $flow_dir/spef/ss.spef
    read_spef -corner ${mode}_ff $flow_dir/spef/ff.spef
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# Worst slack of the paths that end on the register's data input, or start
# at its output when from is 1; a register that the layout lacks gives "-"
proc worst {pattern scene side from} {
    set pins [get_pins -quiet $pattern/[expr {$from ? "Q" : "D"}]]
    if {[llength $pins] == 0} { return - }
    if {$from} {
        set paths [find_timing_paths -from $pins -scenes $scene -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $pins -scenes $scene -path_delay $side -group_path_count 1]
    }
    set slack ""
    foreach path $paths {
        set value [expr {[$path slack] * 1e9}]
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    return [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
}

set scenes {func_ss capture_ss shift_ss func_ff shift_ff}
set out [open $::env(REPORT) w]
puts $out "# register\tdirection\t[join [lmap scene $scenes { list setup_$scene hold_$scene }] \t]"
set report [open $::env(REGISTERS)]
foreach line [split [read $report] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    set name [lindex [split $line "\t"] 0]
    set pattern [string map {[ ? ] ?} $name]
    foreach from {0 1} {
        set row [list $name [expr {$from ? "from" : "to"}]]
        foreach scene $scenes {
            lappend row [worst $pattern $scene max $from] [worst $pattern $scene min $from]
        }
        puts $out [join $row \t]
    }
}
close $report
close $out
puts "changed_paths: [file normalize $::env(REPORT)]"
