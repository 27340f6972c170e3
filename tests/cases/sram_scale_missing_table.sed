# ----------------------------------------------------------------------------
# sram_scale_missing_table.sed
# Slow-corner Liberty without the dfxtp_1 clock-to-Q fall table
# ----------------------------------------------------------------------------
/^    cell ("sky130_fd_sc_hd__dfxtp_1")/,/^    cell (/{
/cell_fall ("del_1_7_7")/,/}/d
}
