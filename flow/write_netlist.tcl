# ----------------------------------------------------------------------------
# write_netlist.tcl
# Netlists of a stage for equivalence and simulation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]

# Taps, endcaps and fillers have no logic
set physical {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_3
              sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
write_verilog -remove_cells $physical $flow_dir/$stage.v

# The equivalence copy goes without scan outputs, which the RTL ties low
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $physical $flow_dir/${stage}_no_scan_out.v
