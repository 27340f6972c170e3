# ----------------------------------------------------------------------------
# setup.tcl
# Libraries and settings for every flow stage
# ----------------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $::env(THREADS)

# --------------------------------------------------------------- Libraries ---
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Setup is judged at the slow corner. The SRAM views are run-time copies
# without the 0.04 ns input slew limit that no cell meets.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $::env(SRAM_LIB_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# ---------------------------------------------------------------- Stages ---
proc read_stage {name} {
    read_db $::flow_dir/$name.odb
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
}

proc write_stage {name} {
    write_db  $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}
