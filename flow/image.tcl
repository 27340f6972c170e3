# ----------------------------------------------------------------------------
# image.tcl
# Layout picture of one stage's DEF
# ----------------------------------------------------------------------------
# openroad -exit flow/image.tcl, with DEF and IMAGE in the environment

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(DEF)

# The grid hides the cells, so the picture leaves it out
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} { $net destroySWires }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { odb::dbBTerm_destroy $bterm }
}
# Cells are drawn only above a few pixels, so the picture is taken at one
# pixel per micron and shrunk afterwards.
save_image -resolution 1.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} -display_option {Instances/Physical/Endcap false} \
    -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false} \
    $::env(IMAGE)
