# ----------------------------------------------------------------------------
# check_floorplan_unmapped_spare_eco.sed
# Revised layout: unmapped tx_22 nor2 input off its tie
# ----------------------------------------------------------------------------
/^ *- spare_tx_22_lo /s/ ( spare_tx_22_nor2 B )//
/^ *- spare_tx_22_flop_scan /s/ + USE SIGNAL/ ( spare_tx_22_nor2 B ) + USE SIGNAL/
