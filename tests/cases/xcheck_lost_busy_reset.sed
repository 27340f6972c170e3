# deliberate test bug: the loop filter's busy register loses its reset, so
# the operand and update gates' enables stay unknown until a dump
/^module prut_rx_loop_filter/,/^endmodule/{
0,/^      busy_q    <= 1'b0;$/{/^      busy_q    <= 1'b0;$/d}
}
