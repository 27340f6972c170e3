# ----------------------------------------------------------------------------
# synth.tcl
# Flat gatesyn synthesis at the slow corner
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR SDC SRAM_LIB_DIR THREADS FILE...

lassign $argv out_dir sdc sram_lib_dir threads
set sources [lrange $argv 4 end]
set_thread_count $threads

# ---------------------------------------------------------------- Libraries ---
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Standard cells first, since the first library sets the units
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $sram_lib_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Scan twins come in after the floorplan, and clock gates only where the RTL
# instantiates them. Enable flops are barred because their scan twin is slow.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__sdlclkp*
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*
}

# ---------------------------------------------------------------- Registers ---
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------- Design ---
read_rtl -top prut_rcg {*}$sources
link_design prut_rcg

# Kit cells placed by hand in the RTL (clock gates, clock and reset muxes,
# scan output gates) stay as written.
set_dont_touch [get_cells -hierarchical * -filter "ref_name =~ sky130_fd_sc_hd__*"]

read_sdc -read_dir /opt/signoff $sdc

# The scan twins that replace the flops after the floorplan take about 0.4 ns
# more setup at ss, which synthesis cannot see. It aims that much earlier on
# the two fast clocks, above the uncertainty of the constraints.
set scan_setup 0.40
set_clock_uncertainty -setup [expr {0.35 + $scan_setup}] [get_clocks tx_clk]
set_clock_uncertainty -setup [expr {0.40 + $scan_setup}] [get_clocks rx_clk]

# --------------------------------------------------------------- Synthesize ---
synthesize -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cell_usage.rpt
report_estimate               > $out_dir/estimate.rpt
write_register_record -flat     $out_dir/registers.tsv
write_netlist -flat             $out_dir/prut_rcg.v
