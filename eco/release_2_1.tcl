# ----------------------------------------------------------------------------
# release_2_1.tcl
# Layout reconnections of release 2.1 (TX_CONTROL.cw)
# ----------------------------------------------------------------------------

# ID[0] from the HI output of its tie cell (0x21)
move_net u_ring.u_revision.u_bit0 LO HI

# Groups 21, 24, 30, 40 and 49 are taken because few registers have no
# other complete group within the reach. Connections longer than one
# buffer stage's reach go through the buf_4 or buf_2 of groups 30 and 40.

# ------------------------------------------------------------ cw register ---
# spare_tx_24 stands between the TX_CONTROL write strobe and data, on the
# ungated tree. The strobe (pending and write_control) is low active here,
# as the enable and invert registers read it. The invert register's
# buffered copy of it is taken, because the nand2_1 that makes the strobe
# cannot drive the branch within the slew limit.
set strobe_n [net_of rebuffer4235 Y]
set data     [net_of {u_tx.u_write.write_data_q\[2\]$_DFFE_PN0P_} Q]
set cw       [net_of spare_tx_24_flop Q]

take spare_tx_30_inv2a "u_tx.u_write: !write_data_q\[2\]"
connect_pin spare_tx_30_inv2a A $data
new_net     spare_tx_30_inv2a Y eco_cw_data_n

take spare_tx_24_nand2 "u_tx.u_write: !(strobe & cw_q)"
connect_pin spare_tx_24_nand2 A $strobe_n
connect_pin spare_tx_24_nand2 B $cw
new_net     spare_tx_24_nand2 Y eco_cw_hold_n

take spare_tx_24_o21ai "u_tx.u_write: cw_q next state"
connect_pin spare_tx_24_o21ai A1 eco_cw_data_n
connect_pin spare_tx_24_o21ai A2 $strobe_n
connect_pin spare_tx_24_o21ai B1 eco_cw_hold_n
new_net     spare_tx_24_o21ai Y eco_cw_next

take spare_tx_24_flop "u_tx.u_write.cw_q"
connect_pin spare_tx_24_flop D eco_cw_next
connect_pin spare_tx_24_flop RESET_B net7598

# ----------------------------------------------------------- Head decode ---
# spare_tx_21 stands below the ring head register. It takes the existing
# decode of head[3:2] == 0 and the buffered head[1] and head[0].
set head_high_zero [net_of rebuffer4218 Y]
set head_1         [net_of _23682_ Y]
set head_0         [net_of rebuffer8964 X]

take spare_tx_21_nor2 "u_tx.u_channel: head\[1:0\] == 0"
connect_pin spare_tx_21_nor2 A $head_1
connect_pin spare_tx_21_nor2 B $head_0
new_net     spare_tx_21_nor2 Y eco_head_low_zero

take spare_tx_21_nand2 "u_tx.u_channel: head != 0"
connect_pin spare_tx_21_nand2 A $head_high_zero
connect_pin spare_tx_21_nand2 B eco_head_low_zero
new_net     spare_tx_21_nand2 Y eco_head_nonzero

# ------------------------------------------------------------- Repeaters ---
# The decode and the cw setting run about 1,100 to 1,400 um east to the
# chip register, side by side through groups 30 and 40.
take spare_tx_21_buf4 "u_tx.u_channel: head != 0, repeater"
connect_pin spare_tx_21_buf4 A eco_head_nonzero
new_net     spare_tx_21_buf4 X eco_head_nonzero_1

take spare_tx_30_buf4 "u_tx.u_channel: head != 0, repeater"
connect_pin spare_tx_30_buf4 A eco_head_nonzero_1
new_net     spare_tx_30_buf4 X eco_head_nonzero_2

take spare_tx_40_buf4 "u_tx.u_channel: head != 0, repeater"
connect_pin spare_tx_40_buf4 A eco_head_nonzero_2
new_net     spare_tx_40_buf4 X eco_head_nonzero_3

take spare_tx_24_buf4 "u_tx.u_write: cw_q repeater"
connect_pin spare_tx_24_buf4 A $cw
new_net     spare_tx_24_buf4 X eco_cw_0

take spare_tx_30_buf2 "u_tx.u_write: cw_q repeater"
connect_pin spare_tx_30_buf2 A eco_cw_0
new_net     spare_tx_30_buf2 X eco_cw_1

# The buf_2 of group 40 has no free access to its output in the held
# wires, so its inverter repeats cw and gives the frame register !cw.
take spare_tx_40_inv2a "u_tx.u_channel: !cw, repeater"
connect_pin spare_tx_40_inv2a A eco_cw_1
new_net     spare_tx_40_inv2a Y eco_cw_n

# -------------------------------------------------------- Frame register ---
# spare_tx_49 stands beside the chip register, on the gated tree. Its next
# state is !((!cw | !head_zero) & !(head_nonzero & cw_frame)), which needs
# no head == 0 of its own.
set frame [net_of spare_tx_49_flop Q]

take spare_tx_49_nand2 "u_tx.u_channel: !(head != 0 & cw_frame_q)"
connect_pin spare_tx_49_nand2 A eco_head_nonzero_3
connect_pin spare_tx_49_nand2 B $frame
new_net     spare_tx_49_nand2 Y eco_cw_frame_hold_n

take spare_tx_49_o21ai "u_tx.u_channel: cw_frame_q next state"
connect_pin spare_tx_49_o21ai A1 eco_cw_n
connect_pin spare_tx_49_o21ai A2 eco_head_nonzero_3
connect_pin spare_tx_49_o21ai B1 eco_cw_frame_hold_n
new_net     spare_tx_49_o21ai Y eco_cw_frame_next

take spare_tx_49_flop "u_tx.u_channel.cw_frame_q"
connect_pin spare_tx_49_flop D eco_cw_frame_next
connect_pin spare_tx_49_flop RESET_B net7557

# ----------------------------------------------------------- Stored chip ---
# The spread chip's only reader is the D pin of last_chip_q[14], which takes
# the chip AND NOT the frame setting.
set chip [net_of {u_tx.u_channel.last_chip_q\[14\]$_DFF_PN0_} D]
if {[llength [[$block findNet $chip] getITerms]] != 2} {
    error "metal: the spread chip $chip has readers besides last_chip_q\[14\]"
}

take spare_tx_49_inv2a "u_tx.u_channel: !(code_bit ^ command_bit)"
connect_pin spare_tx_49_inv2a A $chip
new_net     spare_tx_49_inv2a Y eco_chip_n

take spare_tx_49_nor2 "u_tx.u_channel: spread_chip"
connect_pin spare_tx_49_nor2 A eco_chip_n
connect_pin spare_tx_49_nor2 B $frame
new_net     spare_tx_49_nor2 Y eco_chip_stored

connect_pin {u_tx.u_channel.last_chip_q\[14\]$_DFF_PN0_} D eco_chip_stored
