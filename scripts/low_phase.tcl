# ----------------------------------------------------------------------------
# low_phase.tcl
# Clock phase shortening at the register clock pins
# ----------------------------------------------------------------------------
# Run by the layout tool with the flow's environment, CORNER (ss or ff), ODB
# (the routed layout), SPEF (its parasitics at that corner), REPORT (one row
# a pin) and SUMMARY (one row a domain, tree and mode).

set flow [file join [file dirname [info script]] .. flow]
source [file join $flow setup.tcl]
source [file join $flow registers.tcl]

set failures {}
proc fail {text} { lappend ::failures $text }

proc stop {text} {
    puts "LOW PHASE FAIL: $text"
    exit 1
}

# ------------------------------------------------------------------ Corner ---
# One corner per session, because a session that holds several corners gives
# a scene another corner's arrivals.
set corner $::env(CORNER)
if {![info exists corner_lib($corner)]} {
    stop "CORNER must be one of [array names corner_lib], not $corner"
}
set spef $::env(SPEF)
if {![file readable $spef]} {
    stop "cannot read the parasitics $spef"
}

read_db $::env(ODB)
if {$corner ne "ss"} {
    read_liberty $kit/sky130_fd_sc_hd/lib/$corner_lib($corner).lib
}

# Capture mode takes the func trees for tx and rx and the shift tree for the
# ring, so it adds nothing here.
set measured_modes {func shift}
foreach mode $measured_modes { set_mode $mode }
foreach mode $measured_modes {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $corner_lib($corner) $sram_libs]
}
set ::clock_tree_built 1
foreach mode $measured_modes {
    read_sdc -mode $mode $constraints/prut_rcg_$mode.sdc
}

# -------------------------------------------------------------- Parasitics ---
foreach mode $measured_modes {
    if {[catch {read_spef -corner ${mode}_$corner $spef} message]} {
        stop "cannot read the parasitics $spef: $message"
    }
}
foreach mode $measured_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Drivers that the parasitics left out, to hold every sink's net to them
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name]} { set unannotated($name) 1 }
}

# ------------------------------------------------------------------ Sinks ---
# Every flip-flop and SRAM clock pin by domain and tree. A tx or rx sink
# behind the datapath clock gate is on the gated tree.
set block [ord::get_db_block]
set domains {tx rx ring}

proc tree_of {iterm} {
    global clock_roots clock_through
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match *.u_datapath_gate.* [$inst getName]]} { return gated }
        foreach {name pattern} $clock_roots {
            if {[string match $pattern [$inst getName]]} { return ungated }
        }
        set net "NULL"
        foreach pin $clock_through {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    return ""
}

set sinks {}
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
        if {$domain ni $domains} continue
        set tree [expr {$domain eq "ring" ? "single" : [tree_of $iterm]}]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$tree eq ""} {
            fail "$name: no tree from the $domain clock controller"
            continue
        }
        lappend sinks [list $domain $tree $name]

        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"
            }
        }
        if {[info exists unannotated($driver)]} {
            fail "$name: net of driver $driver has no parasitics in $spef"
        }
    }
}
if {![llength $sinks]} {
    stop "no register or SRAM clock pin traces to a clock controller"
}

# ---------------------------------------------------------------- Arrivals ---
set clock_of {
    func  {tx tx_clk   rx rx_clk   ring ring_clk}
    shift {tx scan_clk rx scan_clk ring scan_clk}
}

# Late and early latency of the pin's rise and fall, each counted from the
# source edge that makes it. Through an odd number of inverters the pin
# rises on the source's fall, and the fourth value says so.
proc pin_edges {scene clock pin} {
    set waveform [[get_clocks $clock] waveform]
    set edge_time(^) [sta::time_sta_ui [lindex $waveform 0]]
    set edge_time(v) [sta::time_sta_ui [lindex $waveform 1]]
    with_output_to_variable text { report_arrival -scene $scene -digits 4 [get_pins $pin] }
    set found {}
    foreach line [split $text \n] {
        if {![regexp "^\\s*\\($clock (\[\\^v\])\\)(.*)$" $line -> source rest]} continue
        foreach {all edge early late} [regexp -all -inline {([rf]) (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $rest] {
            set latency [list [expr {$late - $edge_time($source)}] [expr {$early - $edge_time($source)}] $source]
            if {[dict exists $found $edge] && [dict get $found $edge] ne $latency} {
                return [list "" "" "" "$edge from both edges of $clock"]
            }
            dict set found $edge $latency
        }
    }
    if {![dict exists $found r] || ![dict exists $found f]} {
        return [list "" "" "" "no rise or fall of $clock"]
    }
    return [list [dict get $found r] [dict get $found f] \
        [expr {[lindex [dict get $found r] 2] eq "v"}] ""]
}

set report [open $::env(REPORT) w]
puts $report "# mode\tcorner\tdomain\ttree\tclock\tpin\tinverted\trise_ns\tfall_ns\tlow_short_ns\tlow_short_early_ns\tlow_phase_ns"
set groups {}
foreach mode $measured_modes {
    set scene ${mode}_$corner
    foreach item $sinks {
        lassign $item domain tree pin
        set clock [dict get [dict get $clock_of $mode] $domain]
        lassign [pin_edges $scene $clock $pin] rise fall inverted problem
        if {$problem ne ""} {
            fail "$mode $corner $pin: $problem"
            continue
        }
        lassign $rise rise_late rise_early
        lassign $fall fall_late fall_early

        # The pin's high phase grows by the fall's extra latency and its low
        # phase shrinks by as much. The low phase at the pin follows the
        # source phase that ends on the edge making the pin rise.
        set short [expr {$fall_late - $rise_late}]
        set short_early [expr {$fall_early - $rise_early}]
        set waveform [[get_clocks $clock] waveform]
        set period [sta::time_sta_ui [[get_clocks $clock] period]]
        set source_high [sta::time_sta_ui [expr {[lindex $waveform 1] - [lindex $waveform 0]}]]
        set source_low [expr {$inverted ? $source_high : $period - $source_high}]
        set low_phase [expr {$source_low - $short}]

        puts $report [join [list $mode $corner $domain $tree $clock $pin [expr {$inverted ? "yes" : "no"}] \
            [format %.4f $rise_late] [format %.4f $fall_late] [format %.4f $short] \
            [format %.4f $short_early] [format %.4f $low_phase]] \t]
        dict lappend groups [list $mode $domain $tree $clock] [list $short $pin $low_phase $inverted]
    }
}
close $report

# ----------------------------------------------------------------- Summary ---
set summary [open $::env(SUMMARY) w]
puts $summary "# mode\tcorner\tdomain\ttree\tclock\tsinks\tinverted\tlow_short_ns\tlow_pin\tlow_phase_ns\thigh_short_ns\thigh_pin"
set format "%-6s %-6s %-6s %-8s %-9s %6s %9s %10s %10s %10s  %s"
puts "Low and high phase shortening at the clock pins, $corner, late arrivals, wires from $spef"
puts "(ns; a negative shortening is a longer phase; low_phase is the shortest low phase)"
puts [format $format mode corner domain tree clock sinks inverted low_short high_short low_phase \
    "worst low pin; worst high pin"]
foreach mode $measured_modes {
    foreach domain $domains {
        foreach tree {gated ungated single} {
            set clock [dict get [dict get $clock_of $mode] $domain]
            set key [list $mode $domain $tree $clock]
            if {![dict exists $groups $key]} {
                if {($domain eq "ring") == ($tree eq "single")} {
                    fail "$mode $corner $domain $tree: no sink measured"
                }
                continue
            }
            set items [dict get $groups $key]
            set by_short [lsort -real -index 0 $items]
            lassign [lindex $by_short end] low_short low_pin low_phase
            lassign [lindex $by_short 0] least_short high_pin
            set high_short [expr {-$least_short}]
            set inverted [lsort -unique [lmap item $items { lindex $item 3 }]]
            set inverted [expr {[llength $inverted] > 1 ? "mixed" : ($inverted ? "yes" : "no")}]
            puts $summary [join [list $mode $corner $domain $tree $clock [llength $items] $inverted \
                [format %.3f $low_short] $low_pin [format %.3f $low_phase] [format %.3f $high_short] $high_pin] \t]
            puts [format $format $mode $corner $domain $tree $clock [llength $items] $inverted \
                [format %.3f $low_short] [format %.3f $high_short] [format %.3f $low_phase] "$low_pin; $high_pin"]
        }
    }
}
close $summary

# ----------------------------------------------------------------- Verdict ---
if {[llength $failures]} {
    puts "LOW PHASE FAIL: [llength $failures] faults"
    foreach failure [lrange $failures 0 49] { puts "  $failure" }
    exit 1
}
puts "LOW PHASE PASS: [llength $sinks] clock pins at $corner"
