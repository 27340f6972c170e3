# ----------------------------------------------------------------------------
# write_views.tcl
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/11_final.odb
set views $::env(VIEWS_DIR)
set view  $::env(VIEW)
file mkdir $views

# Cell library and extraction rules of each corner
set view_corners {
    ss_100C_1v60 {library sky130_fd_sc_hd__ss_100C_1v60 rules max}
    tt_025C_1v80 {library sky130_fd_sc_hd__tt_025C_1v80 rules nom}
    ff_n40C_1v95 {library sky130_fd_sc_hd__ff_n40C_1v95 rules min}
}

# The slow library is read by the setup
proc read_corner_library {library} {
    if {$library ne $::corner_lib(ss)} {
        read_liberty $::kit/sky130_fd_sc_hd/lib/$library.lib
    }
}

# ------------------------------------------------------------------ Layout ---
# Shapes within 5 um of the edge are kept as drawn, so that the top can
# reach the pins, and everything further in is closed. Only the obstructions
# on met1 to met4 are kept: met5 holds nothing but the supply straps, which
# are pins, and the layers below met1 mean nothing to the top.
if {$view eq "layout"} {
    write_abstract_lef -edge_detail 5 $views/prut_rcg_full.lef
    set full [open $views/prut_rcg_full.lef]
    set lef  [open $views/prut_rcg.lef w]
    set in_obs 0
    set keep 1
    foreach line [split [string trimright [read $full] \n] \n] {
        if {[regexp {^  OBS} $line]} {
            set in_obs 1
        } elseif {[regexp {^  END$} $line]} {
            set in_obs 0
            set keep 1
        } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            set keep [expr {$layer in {met1 met2 met3 met4}}]
        }
        if {$keep} { puts $lef $line }
    }
    close $full
    close $lef
    file delete $views/prut_rcg_full.lef

    # Taps, decaps and fillers carry no logic
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^sky130_fd_sc_hd__(tapvpwrvgnd|decap|fill)_} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/prut_rcg.v
    write_verilog -include_pwr_gnd $views/prut_rcg_pg.v
    exit
}

# -------------------------------------------------------------- Parasitics ---
if {$view eq "parasitics"} {
    source [file join [file dirname [info script]] kit_cuts.tcl]
    set_kit_cuts
    foreach {corner spec} $view_corners {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $spec rules].calibre
        write_spef $views/prut_rcg_$corner.spef
    }
    exit
}

# ------------------------------------------------------------- Constraints ---
# Every mode at every corner on the extracted wires, as sign-off reads them.
# The port budgets then name the register clock pin nearest the mean arrival
# over all three corners.
if {$view eq "constraints"} {
    foreach {corner spec} $view_corners {
        read_corner_library [dict get $spec library]
    }
    foreach mode $modes {
        set_mode $mode
        foreach {corner spec} $view_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $spec library] $sram_libs]
            read_spef -corner ${mode}_$corner $views/prut_rcg_$corner.spef
        }
    }
    set ::clock_tree_built 1
    foreach mode $modes {
        read_sdc -mode $mode $constraints/prut_rcg_$mode.sdc
    }
    foreach mode $modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
        write_sdc -mode $mode -digits 4 $views/prut_rcg_$mode.sdc
    }
    exit
}

# ------------------------------------------------------------------ Corner ---
# One corner of the functional mode alone. With several corners loaded, the
# fast model takes the slow clock-to-output and hides hold misses at the top.
# The constraints are the copy without a driving cell on the clock ports.
set corner $::env(CORNER)
set library [dict get $view_corners $corner library]
read_corner_library $library
set_mode func
define_scene func_$corner -mode func -liberty [concat $library $sram_libs]
read_spef $views/prut_rcg_$corner.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(VIEW_SDC_DIR)/prut_rcg_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------- Liberty ---
if {$view eq "liberty"} {
    set model $views/prut_rcg_func_$corner.lib
    write_timing_model -scene func_$corner -library_name prut_rcg_func_$corner -cell_name prut_rcg $model

    # The model states 1.80 V and 25 C at every corner. The corner's own
    # conditions are put in from its cell library, because tools pair a view
    # with its supply by them.
    set cells [open $kit/sky130_fd_sc_hd/lib/$library.lib]
    set cell_text [read $cells]
    close $cells
    set file [open $model]
    set text [read $file]
    close $file
    foreach name {nom_process nom_temperature nom_voltage} {
        if {![regexp "\n\\s*$name : (\[-0-9.\]+) ?;" $cell_text -> value]} {
            error "no $name in $library.lib"
        }
        set nominal($name) [format %g $value]
        if {![regsub "\n(\\s*)$name : \[^;\]*;" $text "\n\\1$name : $nominal($name);" text]} {
            error "no $name in the model"
        }
    }
    if {![regsub {voltage_map\("VPWR", [^)]*\)} $text "voltage_map(\"VPWR\", $nominal(nom_voltage))" text]} {
        error "no VPWR voltage in the model"
    }
    set file [open $model w]
    puts -nonewline $file $text
    close $file
    exit
}

# ------------------------------------------------------------ Port timing ---
# Worst requirement of each input port against each clock, and the latest
# and earliest arrival at each output, from the paths of this session. The
# times count from the clock edge at the block's pin: a setup value is the
# data delay less the capture latency plus the setup time, a hold value the
# capture latency plus the hold time less the data delay.
set report [open $::env(REPORT) w]
puts $report "# port\tclock\tcheck\tedge\tvalue_ns\tdata_slew_ns\tclock_slew_ns\tload_pf\tleft_out_latency_ns"

foreach object [all_inputs -no_clocks] {
    set port [get_full_name $object]
    foreach edge {rise fall} {
        foreach {check side} {setup max hold min} {
            foreach end [find_timing_paths -${edge}_from $object -path_delay $side \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                # A bound that ends on a blocked pin, such as the reset
                # bypass outside test mode, has no clock and makes no arc
                if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
                set clock [get_name [$end target_clk]]
                set start [get_property [lindex [$end points] 0] arrival]
                set data    [expr {[$end data_arrival_time] * 1e9 - $start}]
                set latency [expr {[$end target_clk_delay] * 1e9}]
                set margin  [expr {[$end margin] * 1e9}]
                if {$check eq "setup"} {
                    set value [expr {$data - $latency + $margin}]
                } else {
                    set value [expr {$latency + $margin - $data}]
                }
                # Under set_max_delay -ignore_clock_latency the requirement
                # leaves out the capture clock's latency, which is kept apart
                set kind $check
                set left_out 0
                if {$check eq "setup" && [$end is_path_delay]} {
                    set kind bound
                    set left_out [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e9 - $latency}]
                }
                # The worst endpoint is the one whose requirement less the
                # left-out latency is largest, as the model's arc counts it
                set key $port,$clock,$kind,$edge
                set score [expr {$value - $left_out}]
                if {![info exists score_of($key)] || $score > $score_of($key)} {
                    set score_of($key) $score
                    set worst($key) $value
                    set data_slew($key) [get_property $object slew_${side}_$edge]
                    set left_out_latency($key) $left_out
                }
            }
        }
    }
}

foreach object [all_outputs] {
    set port [get_full_name $object]
    set load [get_property [get_nets -of_objects $object] capacitance]
    foreach edge {rise fall} {
        foreach {check side} {output_late max output_early min} {
            foreach end [find_timing_paths -${edge}_to $object -path_delay $side \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} continue
                set clock [get_name [$end source_clk]]
                set value [expr {[$end data_arrival_time] * 1e9}]
                set key $port,$clock,$check,$edge
                if {[info exists worst($key)]} {
                    set value [tcl::mathfunc::$side $value $worst($key)]
                }
                set worst($key) $value
                set loads($key) $load
            }
        }
    }
}

# Latest and earliest arrival at the register clock pins of each clock
foreach object [all_clocks] {
    set clock [get_full_name $object]
    set port [get_full_name [get_property $object sources]]
    with_output_to_variable text { report_clock_latency -clocks $clock -digits 4 }
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} continue
        if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
            set worst($port,$clock,latency_late,$edge)  $late
            set worst($port,$clock,latency_early,$edge) $early
        }
    }
}

# Slews at the clock ports, rising and falling
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    foreach edge {rise fall} {
        set clock_slew($port,$edge) [get_property [get_property $clock sources] slew_max_$edge]
    }
}

foreach key [lsort [array names worst]] {
    lassign [split $key ,] port clock check edge
    set clock_port [get_full_name [get_property [get_clocks $clock] sources]]
    set row [list $port $clock $check $edge [format %.4f $worst($key)]]
    lappend row [if {[info exists data_slew($key)]} { format %.4f $data_slew($key) } else { list - }]
    lappend row [format %.4f $clock_slew($clock_port,[if {[string match latency_* $check]} { set edge } else { list rise }])]
    lappend row [if {[info exists loads($key)]} { format %.5f $loads($key) } else { list - }]
    lappend row [if {$check eq "bound"} { format %.4f $left_out_latency($key) } else { list - }]
    puts $report [join $row \t]
}
close $report
