# ----------------------------------------------------------------------------
# fill.tcl
# Filler cells and the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/10_route.odb

# Filler cells carry rails only, so they go in after routing
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_stage 11_final
