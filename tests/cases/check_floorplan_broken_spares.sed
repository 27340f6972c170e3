# ----------------------------------------------------------------------------
# check_floorplan_broken_spares.sed
# Bad spare group: tx group 0 with nand2_2 for nand2_1
# ----------------------------------------------------------------------------
s/^\( *- spare_tx_0_nand2 \)sky130_fd_sc_hd__nand2_1 /\1sky130_fd_sc_hd__nand2_2 /
