# ----------------------------------------------------------------------------
# check_floorplan_flipped_macro.sed
# Bad floorplan input: u_code_ram1 turned from R0 to MY
# ----------------------------------------------------------------------------
/^ *- u_code_ram1\.u_macro sky130_sram_/s/) N ;$/) FN ;/
