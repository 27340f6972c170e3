# ----------------------------------------------------------------------------
# kit_cuts.tcl
# Cut resistances of the kit for extraction
# ----------------------------------------------------------------------------

# The flow's stages store the platform's estimate values in the database
# (via3 at 0.377 ohm against the kit's 3.41 ohm), and extraction takes the
# database's values. The sign-off command uses the kit's, so every extraction
# of the flow sets them first. The kit's Magic technology file gives each cut
# in milliohms, the nominal style first.
proc set_kit_cuts {{tech_file ""}} {
    if {$tech_file eq ""} {
        set tech_file $::env(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech
    }
    set cut_layers {mcon mcon m2c via m3c via2 via3 via3 via4 via4}
    set file [open $tech_file]
    set cut_ohms [dict create]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*contact\s+(\S+)\s+([0-9]+)\s*$} $line -> name milliohms]
            && [dict exists $cut_layers $name]} {
            set layer [dict get $cut_layers $name]
            if {![dict exists $cut_ohms $layer]} {
                dict set cut_ohms $layer [expr {$milliohms / 1000.0}]
            }
        }
    }
    close $file
    if {[dict size $cut_ohms] != 5} {
        error "cut resistances found for [dict keys $cut_ohms] only, in $tech_file"
    }

    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_ohms {
        puts [format "Cut %-5s %8.4f ohm in the database, %8.4f ohm from the kit" \
            $layer [[$tech findLayer $layer] getResistance] $ohms]
        [$tech findLayer $layer] setResistance $ohms
    }
}
