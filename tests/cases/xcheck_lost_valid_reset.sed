# ----------------------------------------------------------------------------
# xcheck_lost_valid_reset.sed
# Transmit sample valid register without its reset
# ----------------------------------------------------------------------------
/^ *sample_valid_q *<= 1'b0;$/d
