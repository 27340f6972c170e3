# ----------------------------------------------------------------------------
# check_floorplan_moved_pin.sed
# Bad floorplan input: scan_clk moved 100 um north
# ----------------------------------------------------------------------------
/^ *- scan_clk + NET scan_clk /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( 400 190060 )/\1 ( 400 290060 )/
