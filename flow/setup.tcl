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
# The SRAM views are run-time copies whose input pins carry a gate area for
# the antenna rules.
read_lef $::env(SRAM_LEF_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $::env(SRAM_LEF_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Setup is judged at the slow corner. The SRAM views are run-time copies
# without the 0.04 ns input slew limit that no cell meets.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $::env(SRAM_LIB_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# ---------------------------------------------------------------- Corners ---
# From the clock tree on, the three modes are timed together at ss and ff.
# Estimates take the maximum RC rules at both corners. Hold at ff gets a
# margin for the lower wire capacitance of the minimum rules instead.
set rules_dir  $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set modes      {func shift capture}
set sram_libs  {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib}
set corner_lib(ss) sky130_fd_sc_hd__ss_100C_1v60
set corner_lib(ff) sky130_fd_sc_hd__ff_n40C_1v95

proc read_modes {} {
    read_liberty $::kit/sky130_fd_sc_hd/lib/$::corner_lib(ff).lib
    foreach mode $::modes { set_mode $mode }
    foreach mode $::modes {
        foreach corner {ss ff} {
            define_scene ${mode}_$corner -mode $mode -liberty [concat $::corner_lib($corner) $::sram_libs]
        }
    }
    set ::clock_tree_built 1
    foreach mode $::modes {
        read_sdc -mode $mode $::constraints/prut_rcg_$mode.sdc
    }
    set_mode func
}

# Worst setup and hold slack of every scene
proc report_scenes {} {
    foreach mode $::modes {
        foreach corner {ss ff} {
            set scene ${mode}_$corner
            set row $scene
            foreach side {max min} {
                set worst ""
                foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
                    set slack [expr {[$path slack] * 1e9}]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
                append row [format "  %s %s" $side [expr {$worst eq "" ? "-" : [format %.3f $worst]}]]
            }
            puts "Scene $row"
        }
    }
}

# ---------------------------------------------------------------- Stages ---
proc read_stage {name} {
    read_db $::flow_dir/$name.odb
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
}

proc read_stage_modes {name} {
    read_db $::flow_dir/$name.odb
    read_modes
    set_extraction_rules_file $::rules_dir/rules.openrcx.sky130A.max.calibre
}

proc write_stage {name} {
    write_db  $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}
