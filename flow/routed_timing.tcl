# ----------------------------------------------------------------------------
# routed_timing.tcl
# Setup and hold of the extracted layout in every scene
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/11_final.odb
read_modes

# Maximum RC at ss, minimum RC at ff
foreach mode $modes {
    read_spef -corner ${mode}_ss $flow_dir/spef/ss.spef
    read_spef -corner ${mode}_ff $flow_dir/spef/ff.spef
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------ Slack ---
file mkdir $flow_dir/reports
set summary [open $flow_dir/reports/11_final_scenes.tsv w]
puts $summary "# scene\tsetup_wns\tsetup_tns\tsetup_failing\thold_wns\thold_tns\thold_failing"
foreach mode $modes {
    foreach corner {ss ff} {
        set scene ${mode}_$corner
        set row [list $scene]
        foreach side {max min} {
            set worst ""
            set total 0.0
            set failing 0
            foreach end [find_timing_paths -path_delay $side -scenes $scene \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                set slack [expr {[$end slack] * 1e9}]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            lappend row [format %.3f $worst] [format %.3f $total] $failing
        }
        puts $summary [join $row \t]
    }
}
close $summary

# ------------------------------------------------------------------ Paths ---
foreach mode $modes {
    foreach corner {ss ff} {
        set base $flow_dir/reports/11_final_${mode}_$corner
        report_checks -scene ${mode}_$corner -path_delay max -digits 3 > $base.setup.rpt
        report_checks -scene ${mode}_$corner -path_delay min -digits 3 > $base.hold.rpt
    }
}

puts "Timing of 11_final on extracted wires:"
puts [read [open $flow_dir/reports/11_final_scenes.tsv]]
