# ----------------------------------------------------------------------------
# prut_rcg_shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------ Clocks ---
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
create_clock -name tx_clk   -period 12.218 [get_ports tx_clk]
create_clock -name rx_clk   -period 13.020 [get_ports rx_clk]
create_clock -name ring_clk -period 50.000 [get_ports ring_clk]

set_clock_uncertainty -setup 1.00 [get_clocks scan_clk]
set_clock_uncertainty -setup 0.35 [get_clocks tx_clk]
set_clock_uncertainty -setup 0.40 [get_clocks rx_clk]
set_clock_uncertainty -setup 1.00 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {scan_clk tx_clk rx_clk ring_clk}]

# -------------------------------------------------------------------- Mode ---
# Shift: the clock controllers and the ring multiplexer select scan_clk, so
# tx_clk reaches only the pulse-gate registers and ring_clk reaches nothing.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------ Environment, ports ---
set port_clock(tx)   scan_clk
set port_clock(rx)   scan_clk
set port_clock(ring) scan_clk
set port_clock(scan) scan_clk
source [file join [file dirname [info script]] prut_rcg_common.sdc]

# --------------------------------------------------------------- Crossings ---
# Capture trigger into the transmit pulse gate, through its synchronizer
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tx_clk]

# Capture trigger into the receive pulse gate, through its synchronizer
set_max_delay 13.020 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks rx_clk]

# ----------------------------------------------------- Asynchronous inputs ---
# In test mode the reset pins bypass the reset synchronizers and reach every
# register of their domain directly. The tester releases them between shifts.
set_input_delay 0.0 -clock scan_clk [get_ports {tx_rst_n rx_rst_n ring_rst_n}]
set_max_delay 40.000 -ignore_clock_latency -from [get_ports {tx_rst_n rx_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {tx_rst_n rx_rst_n ring_rst_n}]
