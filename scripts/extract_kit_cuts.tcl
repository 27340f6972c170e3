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

source [file join [file dirname [info script]] .. flow kit_cuts.tcl]
set_kit_cuts [expr {[info exists ::env(CUT_TECH)] ? $::env(CUT_TECH) : ""}]

# Extraction
foreach {corner rules} {ss max ff min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $out_dir/$corner.spef
}
