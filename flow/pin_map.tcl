# ----------------------------------------------------------------------------
# pin_map.tcl
# Designed pin positions of the block
# ----------------------------------------------------------------------------

# Each group lists its pins in order along the edge from its first position,
# eastwards on the north and south edges and southwards on the west and east
# edges, at a fixed pitch on the layer's track grid. Buses go in bit order.
# Positions are in um: x on the north and south edges, y on the west and east.
#
# tx_clk and rx_clk stand above and below their clock controllers, which
# stand within one clock inverter stage of scan_clk, so that the functional
# and the scan clock reach each controller in about the same time
# (specification section 11). scan_clk stands beside the lower macro of the
# west column. The ring pins stand at the height of the ring
# logic, which fills the north band west of the transmit clock controller.
# A map with the ring pins above the west column and the scan pins below it
# made the receive clock's latest tap 0.2 ns later.

set pin_groups {
    north met2 1199.91  0.00 {tx_rst_n}
    north met2  680.11  0.00 {tx_clk}
    north met2 2999.89  2.76 {tx_out_valid tx_out_tag[0:3] tx_out_i[0:11] tx_out_q[0:11]}
    south met2 1359.99  0.00 {rx_rst_n}
    south met2 1250.05  0.00 {rx_clk}
    south met2 2560.13  2.76 {rx_in_valid rx_in_i[0:7] rx_in_q[0:7]}
    west  met3 1059.78 -2.72 {ring_clk ring_rst_n ring_in_valid ring_in_write ring_in_done
                              ring_in_error ring_in_addr[0:15] ring_in_data[0:31]}
    west  met3  889.78 -2.72 {scan_in[0:39]}
    west  met3  770.10 -2.72 {scan_out[0:39]}
    west  met3  640.22 -2.72 {test_mode scan_en}
    west  met3  190.06  0.00 {scan_clk}
    east  met3 1059.78 -2.72 {ring_out_valid ring_out_write ring_out_done ring_out_error
                              ring_out_addr[0:15] ring_out_data[0:31]}
    east  met3  889.78  0.00 {epoch_in}
}

# Track grids: met2 from x 0.23 um every 0.46 um, met3 from y 0.34 um every
# 0.68 um
set pin_tracks {met2 {0.23 0.46} met3 {0.34 0.68}}

# Every pin as a list of name, edge, layer and position
proc pin_table {} {
    set table {}
    foreach {edge layer first pitch names} $::pin_groups {
        set position $first
        foreach item $names {
            if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $item -> bus low high]} {
                set pins {}
                for {set bit $low} {$bit <= $high} {incr bit} { lappend pins "$bus\[$bit\]" }
            } else {
                set pins [list $item]
            }
            foreach pin $pins {
                lassign [dict get $::pin_tracks $layer] offset step
                set tracks [expr {($position - $offset) / $step}]
                if {abs($tracks - round($tracks)) > 1e-3} {
                    error [format "pin %s at %.2f um is off the %s track grid" $pin $position $layer]
                }
                lappend table [list $pin $edge $layer [format %.2f $position]]
                set position [expr {$position + $pitch}]
            }
        }
    }
    return $table
}
