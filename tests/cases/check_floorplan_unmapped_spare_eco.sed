# ----------------------------------------------------------------------------
# check_floorplan_unmapped_spare_eco.sed
# Revised layout: an untaken tx_49 xnor2 input off its tie
# ----------------------------------------------------------------------------
/^ *- spare_tx_49_lo /s/ ( spare_tx_49_xnor2 A )//
/^ *- eco_chip_n /s/ + USE SIGNAL/ ( spare_tx_49_xnor2 A ) + USE SIGNAL/
