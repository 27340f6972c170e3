# ----------------------------------------------------------------------------
# extract_kit_cuts.tcl
# Parasitics with the kit's cut resistances
# ----------------------------------------------------------------------------
# Run by the layout tool with the flow's environment, ODB (the routed
# layout) and OUT_DIR, which gets ss.spef (maximum RC rules) and ff.spef
# (minimum RC rules). CUT_TECH names another technology file to read the
# cuts from.

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(ODB)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Cut resistances of the kit's nominal extraction style
# The flow's stages store the platform's estimate values in the database
# (via3 at 0.377 ohm), and extraction takes the database's values. The kit's
# Magic technology file gives each cut in milliohms, nominal style first.
set tech_file $::env(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech
if {[info exists ::env(CUT_TECH)]} {
    set tech_file $::env(CUT_TECH)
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

# Extraction
foreach {corner rules} {ss max ff min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $out_dir/$corner.spef
}
