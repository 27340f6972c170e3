# ----------------------------------------------------------------------------
# check_views_flipped_pin.sed
# LEF abstract with epoch_in turned into an output
# ----------------------------------------------------------------------------
/^  PIN epoch_in$/,/^  END epoch_in$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/
