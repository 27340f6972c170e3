# Control netlist of release 2.1: the chip register's D pin back on the
# spread chip, so that cw reaches no output
/last_chip_q\[14\]\$_DFF_PN0_ /s/\.D(eco_chip_stored)/.D(_16830_)/
