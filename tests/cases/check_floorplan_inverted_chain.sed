# ----------------------------------------------------------------------------
# check_floorplan_inverted_chain.sed
# Bad scan input: scan_out[0] buffer turned into an inverter
# ----------------------------------------------------------------------------
/^ *- scan_out_buffer_0 sky130_fd_sc_hd__/s/sky130_fd_sc_hd__[a-z]*buf_[0-9]*/sky130_fd_sc_hd__inv_2/
s/( scan_out_buffer_0 X )/( scan_out_buffer_0 Y )/
