# ----------------------------------------------------------------------------
# sram_margin.tcl
# SRAM port slack with corner-scaled macro timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------- Corner ---
# One corner per run, so that its scenes hold that corner's library alone
# and the macro derates, which belong to the modes, serve that corner alone.
set corner $::env(CORNER)
if {![info exists corner_lib($corner)]} {
    error "CORNER must be one of [array names corner_lib], not $corner"
}

read_db $flow_dir/11_final.odb
if {$corner ne "ss"} {
    read_liberty $kit/sky130_fd_sc_hd/lib/$corner_lib($corner).lib
}
foreach mode $modes { set_mode $mode }
foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $corner_lib($corner) $sram_libs]
}
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $constraints/prut_rcg_$mode.sdc
}

# Maximum RC at ss, minimum RC at ff
read_spef $flow_dir/spef/$corner.spef
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- Factors ---
set factors [open $::env(SRAM_FACTORS)]
foreach line [split [read $factors] \n] {
    if {[regexp {^(\w+)\t([0-9.]+)\t([0-9.]+)$} $line -> name late early]} {
        set factor($name) [list $late $early]
    }
}
close $factors
if {![info exists factor($corner)]} {
    error "$::env(SRAM_FACTORS) gives no factors for $corner"
}
lassign $factor($corner) late early

# ------------------------------------------------------------------ Ports ---
# Read data as path starts, and the inputs of both ports as path ends
set port_pins {
    dout0  through
    addr0  to
    din0   to
    csb0   to
    web0   to
    wmask0 to
    dout1  through
    addr1  to
    csb1   to
}
set macros [lsort [lmap cell [get_cells -filter "ref_name =~ sky130_sram_*" *] { get_full_name $cell }]]
if {[llength $macros] != 7} {
    error "found [llength $macros] SRAM macros, not 7"
}

set report [open $flow_dir/reports/sram_margin_$corner.tsv w]
puts $report "# mode\tcorner\ttiming\tinstance\tpins\tcheck\tstartpoint\tendpoint\tslack_ns\tdistance_um"
set paths $flow_dir/reports/sram_margin_$corner.rpt
close [open $paths w]

# Manhattan distance between the start and end pins of a path
proc pin_distance {path} {
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend ends $x $y
    }
    lassign $ends x0 y0 x1 y1
    ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Worst setup and hold path of every pin group of every macro in each mode
proc report_ports {timing} {
    foreach mode $::modes {
        set scene ${mode}_$::corner
        foreach macro $::macros {
            foreach {pins how} $::port_pins {
                foreach {check side} {setup max hold min} {
                    set worst ""
                    foreach end [find_timing_paths -$how [get_pins $macro/$pins*] -path_delay $side \
                                     -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
                        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
                    }
                    set row [list $mode $::corner $timing $macro $pins $check]
                    if {$worst eq ""} {
                        lappend row - - - -
                    } else {
                        lappend row [get_full_name [get_property $worst startpoint]] \
                            [get_full_name [get_property $worst endpoint]] \
                            [format %.3f [expr {[$worst slack] * 1e9}]] [format %.0f [pin_distance $worst]]
                    }
                    puts $::report [join $row \t]
                    if {$timing eq "scaled" && $worst ne "" && [$worst slack] < 0} {
                        report_checks -$how [get_pins $macro/$pins*] -path_delay $side -scenes $scene \
                            -digits 3 >> $::paths
                    }
                }
            }
        }
    }
}

# -------------------------------------------------------- Sign-off derate ---
report_ports signoff

# ----------------------------------------------------------- Scaled SRAMs ---
# The ratio takes the place of the sign-off derate on the macros' clock to
# read data delays (-cell_delay) and on their setup and hold times
# (-cell_check), late for setup and early for hold. Output slews keep the
# typical values. The views' hold times are negative, and the timer moves a
# negative check toward zero by the factor's distance from 1 whichever way
# it points, so the early factor of either corner tightens hold.
foreach mode $modes {
    set_mode $mode
    set_timing_derate -late  -cell_delay $late  [get_lib_cells */sky130_sram_*]
    set_timing_derate -late  -cell_check $late  [get_lib_cells */sky130_sram_*]
    set_timing_derate -early -cell_delay $early [get_lib_cells */sky130_sram_*]
    set_timing_derate -early -cell_check $early [get_lib_cells */sky130_sram_*]
}
report_ports scaled
close $report

# The worst read and input path of the macros in func mode
foreach {pins how} {dout through addr to din to csb to web to wmask to} {
    set targets [get_pins [lmap macro $macros { string cat $macro/$pins* }]]
    foreach side {max min} {
        report_checks -$how $targets -path_delay $side -scenes func_$corner -digits 3 >> $paths
    }
}

puts "SRAM ports at $corner, late $late, early $early:"
puts [read [open $flow_dir/reports/sram_margin_$corner.tsv]]
