# ----------------------------------------------------------------------------
# power_grid.tcl
# VPWR and VGND grid over cells and SRAM macros
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_scan

# ------------------------------------------------------------ Connections ---
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# -------------------------------------------------------------- Core grid ---
# met4 straps feed the met1 rails. met5 straps run the full length and are
# the block's supply pins, fed from both ends by the chip grid. At a 54.4 um
# pitch each supply has about 34 um of met5 across the core height, above the
# 26 um that the static drop budget needs.
define_pdn_grid -name core -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 54.40 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------- Macro grid ---
# The met5 straps cross every macro and drop onto its met4 supply ring
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net VPWR
check_power_grid -net VGND

write_stage 3_grid
