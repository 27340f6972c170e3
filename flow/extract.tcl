# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed stage at both corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
source [file join [file dirname [info script]] kit_cuts.tcl]
read_db $flow_dir/$stage.odb
set_kit_cuts

# Maximum RC for ss, minimum RC for ff. The database is not written again.
file mkdir $flow_dir/spef
foreach {corner rules} {ss max ff min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_dir/spef/$corner.spef
}
