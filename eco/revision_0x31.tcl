# ----------------------------------------------------------------------------
# revision_0x31.tcl
# Layout reconnections of revision 0x31
# ----------------------------------------------------------------------------

# ID[0] from the HI output of its tie cell
move_net u_ring.u_revision.u_bit0 LO HI
