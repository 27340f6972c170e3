# ----------------------------------------------------------------------------
# clock_check.tcl
# Clock insertion delay and skew per domain and mode
# ----------------------------------------------------------------------------
# Run by the layout tool with DEF (the layout), the flow's environment and,
# for a routed layout, SPEF_SS and SPEF_FF (maximum and minimum RC). Without
# them the wires are estimated from the placement with the maximum rules.
# INSERTION_LIMIT and SKEW_LIMIT in ns, REPORT the table to write.

set flow [file join [file dirname [info script]] .. flow]
source [file join $flow setup.tcl]
source [file join $flow registers.tcl]
read_def $::env(DEF)

set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.5}]
set skew_limit      [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set failures {}
proc fail {text} { lappend ::failures $text }

# ------------------------------------------------------------- Parasitics ---
read_modes
if {[info exists ::env(SPEF_SS)]} {
    foreach mode $modes {
        read_spef -corner ${mode}_ss $::env(SPEF_SS)
        read_spef -corner ${mode}_ff $::env(SPEF_FF)
    }
    set wires "extracted, max RC at ss and min RC at ff"
} else {
    set_extraction_rules_file $rules_dir/rules.openrcx.sky130A.max.calibre
    estimate_parasitics -placement
    set wires "estimated from the placement, max RC rules"
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------ Sinks ---
# Every flip-flop and SRAM clock pin, by the root that its tree traces to
set block [ord::get_db_block]
set domains {tx rx ring}
foreach domain $domains { set sinks($domain) {} }
set rootless {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins [lmap name {clk0 clk1} { $inst findITerm $name }]
    } elseif {[is_flop $master]} {
        set pins [list [clock_pin $inst]]
    } else {
        continue
    }
    foreach iterm $pins {
        set domain [clock_domain $iterm]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$domain in $domains} {
            lappend sinks($domain) $name
            set sink_iterm($name) $iterm
        } elseif {$domain eq ""} {
            lappend rootless $name
        }
    }
}
if {[llength $rootless]} {
    fail "[llength $rootless] clock pins trace to no clock root or pin, first [lindex $rootless 0]"
}

# Bank gate that a sink's clock passes, empty for none
proc bank_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match *.u_bank_cell [$inst getName]]} { return [$inst getName] }
        set net "NULL"
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    return ""
}

foreach domain $domains {
    foreach pin $sinks($domain) {
        set gate [bank_gate_of $sink_iterm($pin)]
        if {$gate ne ""} {
            lappend bank_sinks($domain) $pin
            dict set bank_gates($domain) $gate 1
        }
    }
}

# ------------------------------------------------------------------ Clocks ---
# The clock that reaches each domain in each mode
set clock_of {
    func    {tx tx_clk   rx rx_clk   ring ring_clk}
    shift   {tx scan_clk rx scan_clk ring scan_clk}
    capture {tx tx_clk   rx rx_clk   ring scan_clk}
}

# Late arrival of the clock's rising edge at a pin, empty if it does not reach
proc late_arrival {scene clock pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 [get_pins $pin] }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} { return "" }
    return $late
}

# Late arrival of the clock's rising edge at a pin on either edge of the
# pin, for the stages of an inverting tree
proc stage_arrival {scene clock pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 [get_pins $pin] }
    set latest ""
    foreach line [split $text \n] {
        if {![string match "($clock ^)*" [string trim $line]]} continue
        foreach {all late} [regexp -all -inline {[rf] [-0-9.]+:([-0-9.]+)} $line] {
            if {$latest eq "" || $late > $latest} { set latest $late }
        }
    }
    return $latest
}

# Stages from the clock pin to a sink, each with its output arrival and the
# wire that it drives. A multiplexer is followed through the input that the
# clock reaches in this mode.
proc clock_stages {scene clock iterm} {
    set rows {}
    while 1 {
        set net [$iterm getNet]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($::dbu)}]
        if {$driver eq ""} {
            lappend rows [list [[lindex [$net getBTerms] 0] getName] port 0.0 $length]
            break
        }
        set inst [$driver getInst]
        set arrival [stage_arrival $scene $clock "[$inst getName]/[[$driver getMTerm] getName]"]
        lappend rows [list [$inst getName] [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] $arrival $length]
        set next ""
        foreach pin {A CLK A0 A1} {
            set input [$inst findITerm $pin]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            if {[stage_arrival $scene $clock "[$inst getName]/$pin"] ne ""} {
                set next $input
                break
            }
        }
        if {$next eq ""} break
        set iterm $next
    }
    return [lreverse $rows]
}

# ------------------------------------------------------------------- Table ---
set dbu [$block getDefUnits]
set rows {}
set latest_sinks {}
foreach mode $modes {
    foreach corner {ss ff} {
        set scene ${mode}_$corner
        foreach domain $domains {
            set clock [dict get [dict get $clock_of $mode] $domain]
            set times {}
            set missed {}
            set latest_pin ""
            set latest_time ""
            foreach pin $sinks($domain) {
                set time [late_arrival $scene $clock $pin]
                if {$time eq ""} {
                    lappend missed $pin
                    continue
                }
                if {$latest_time eq "" || $time > $latest_time} {
                    set latest_time $time
                    set latest_pin $pin
                }
                lappend times $time
            }
            if {$corner eq "ss" && $latest_pin ne ""} {
                lappend latest_sinks [list $mode $scene $clock $domain $latest_pin]
            }
            if {[info exists bank_sinks($domain)]} {
                set bank_latest ""
                set bank_pin ""
                foreach pin $bank_sinks($domain) {
                    set time [late_arrival $scene $clock $pin]
                    if {$time ne "" && ($bank_latest eq "" || $time > $bank_latest)} {
                        set bank_latest $time
                        set bank_pin $pin
                    }
                }
                lappend bank_rows [list $mode $corner $domain $clock [dict size $bank_gates($domain)] \
                    [llength $bank_sinks($domain)] [expr {$bank_latest eq "" ? "-" : [format %.3f $bank_latest]}]]
                if {$corner eq "ss" && $bank_pin ne ""} {
                    lappend latest_bank_sinks [list $mode $scene $clock $domain $bank_pin]
                }
            }
            if {![llength $times]} {
                fail "$mode $corner $domain: no sink is reached by $clock"
                lappend rows [list $mode $corner $domain $clock 0 - - FAIL]
                continue
            }
            if {[llength $missed]} {
                fail "$mode $corner $domain: [llength $missed] sinks not reached by $clock, first [lindex $missed 0]"
            }
            set latest   [tcl::mathfunc::max {*}$times]
            set earliest [tcl::mathfunc::min {*}$times]
            set skew [expr {$latest - $earliest}]
            set verdict pass
            if {$latest > $insertion_limit} {
                fail [format "%s %s %s: insertion %.3f ns over %.2f" $mode $corner $domain $latest $insertion_limit]
                set verdict FAIL
            }
            if {$skew > $skew_limit} {
                fail [format "%s %s %s: skew %.3f ns over %.2f" $mode $corner $domain $skew $skew_limit]
                set verdict FAIL
            }
            lappend rows [list $mode $corner $domain $clock [llength $times] \
                [format %.3f $latest] [format %.3f $skew] $verdict]
        }
    }
}

puts "Clock insertion and skew of $::env(DEF), wires $wires, limits $insertion_limit ns and $skew_limit ns"
puts [format "%-8s %-7s %-6s %-9s %6s %10s %7s %s" mode corner domain clock sinks insertion skew verdict]
foreach row $rows { puts [format "%-8s %-7s %-6s %-9s %6s %10s %7s %s" {*}$row] }

puts "\nBank-gated sinks, counted in the table above: gates, sinks and the latest arrival (ns)"
puts [format "%-8s %-7s %-6s %-9s %6s %6s %10s" mode corner domain clock gates sinks latest]
if {[info exists bank_rows]} {
    foreach row $bank_rows { puts [format "%-8s %-7s %-6s %-9s %6s %6s %10s" {*}$row] }
}

puts "\nLatest clock path of each domain at ss: stage, cell, output arrival (ns), wire driven (um)"
if {[info exists latest_bank_sinks]} {
    foreach item $latest_bank_sinks { lappend latest_sinks [linsert $item end bank] }
}
foreach item $latest_sinks {
    lassign $item mode scene clock domain pin kind
    puts "$mode $domain[expr {$kind eq "bank" ? " bank" : ""}], $clock to $pin"
    foreach stage [clock_stages $scene $clock $sink_iterm($pin)] {
        lassign $stage name cell arrival length
        puts [format "  %-46s %-12s %7s %7.0f" $name $cell $arrival $length]
    }
}
puts ""

if {[info exists ::env(REPORT)]} {
    set report [open $::env(REPORT) w]
    puts $report "# mode\tcorner\tdomain\tclock\tsinks\tinsertion_ns\tskew_ns\tverdict"
    foreach row $rows { puts $report [join $row \t] }
    close $report
}

# ----------------------------------------------------------------- Verdict ---
if {[llength $failures]} {
    puts "CLOCK CHECK FAIL: [llength $failures] faults"
    foreach failure [lrange $failures 0 49] { puts "  $failure" }
    exit 1
}
puts "CLOCK CHECK PASS: $::env(DEF)"
