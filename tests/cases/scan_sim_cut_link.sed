# ----------------------------------------------------------------------------
# scan_sim_cut_link.sed
# Stitched netlist with one scan link left open
# ----------------------------------------------------------------------------
# The scan input of u_tx.u_control.frame_q[20] loses its net, so its chain
# shifts unknown values from that flop on.
/^ *sky130_fd_sc_hd__s[a-z]*_[0-9]* \\u_tx\.u_control\.frame_q\[20\]\$_DFF_PN0_ /,/;$/s/\.SCD([^)]*)/.SCD()/
