# ----------------------------------------------------------------------------
# report_timing.tcl
# Slow-corner timing of one stage in one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
set mode  [regsub {^.*_(\w+)\.sdc$} $::env(SDC) {\1}]
read_stage $stage
estimate_parasitics -placement

file mkdir $flow_dir/reports
set base $flow_dir/reports/${stage}_$mode

# ------------------------------------------------------------ Path groups ---
# Worst and total negative slack by path group, which is the capture clock
# for ordinary paths.
set summary [open $base.tsv w]
puts $summary "# group\tsetup_wns\tsetup_tns\tsetup_failing\thold_wns\thold_tns\thold_failing"
foreach group [sta::path_group_names] {
    set row [list $group]
    foreach side {max min} {
        set worst ""
        set total 0.0
        set failing 0
        foreach end [find_timing_paths -path_delay $side -path_group [list $group] \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst eq ""} {
            lappend row - - 0
        } else {
            lappend row [format %.3f $worst] [format %.3f $total] $failing
        }
    }
    puts $summary [join $row \t]
}
close $summary

# ----------------------------------------------------------------- Paths ---
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $base.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $base.hold.rpt
check_setup -verbose > $base.check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.rpt

puts "Timing of $stage in $mode:"
puts [read [open $base.tsv]]
