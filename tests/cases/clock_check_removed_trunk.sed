# ----------------------------------------------------------------------------
# clock_check_removed_trunk.sed
# Final DEF without one tx trunk inverter
# ----------------------------------------------------------------------------
# The east half of the gated tx trunk loses its driver, so its registers
# trace to no clock root.
/^ *- clock_tx_gated_0e_cell /d
s/ ( clock_tx_gated_0e_cell [A-Z]* )//g
