# ----------------------------------------------------------------------------
# image.tcl
# Layout picture with the ECO's new cells marked
# ----------------------------------------------------------------------------
# openroad -exit eco/image.tcl, with DEF, CELLS and IMAGE in the environment

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} { $net destroySWires }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { odb::dbBTerm_destroy $bterm }
}

# New cells from the ECO's cell report, in the first highlight colour
set report [open $::env(CELLS)]
set count 0
foreach line [split [read $report] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    set inst [$block findInst [lindex [split $line "\t"] 0]]
    if {$inst eq "NULL"} { error "image: no instance [lindex [split $line "\t"] 0]" }
    gui::highlight_inst $inst 0
    incr count
}
close $report
puts "image: $count new cells marked"

# Signal wires would hide the marks, so they are left out
save_image -resolution 1.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/Welltap false} -display_option {Instances/Physical/Endcap false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false} \
    $::env(IMAGE)
