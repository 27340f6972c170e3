# ----------------------------------------------------------------------------
# prut_rcg_capture.sdc
# At-speed capture mode constraints
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------ Clocks ---
# The clock controllers pass two tx_clk and two rx_clk pulses per trigger.
# Timing treats them as free-running clocks of the same period.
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
# Capture: the ring multiplexer selects scan_clk, so ring_clk reaches nothing
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------ Environment, ports ---
set port_clock(tx)   tx_clk
set port_clock(rx)   rx_clk
set port_clock(ring) scan_clk
set port_clock(scan) scan_clk
source [file join [file dirname [info script]] prut_rcg_common.sdc]

# --------------------------------------------------------------- Crossings ---
# Gray frame count, epoch reference and transmit in-reset flag to receive
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks rx_clk]

# Ring domain on scan_clk to transmit, and the capture trigger
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tx_clk]

# Transmit to the ring domain on scan_clk
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks scan_clk]

# Ring domain on scan_clk to receive, and the capture trigger
set_max_delay 13.020 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks rx_clk]

# Receive to the ring domain on scan_clk
set_max_delay 13.020 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks scan_clk]

# scan_en is held low in capture, so the first register of a chain takes its
# functional input and scan_in is never captured. Its paths into tx and rx
# registers are bounded by one scan_clk period, past its input delay.
set_max_delay 40.000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks {tx_clk rx_clk}]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks {tx_clk rx_clk}]

# ----------------------------------------------------- Asynchronous inputs ---
# In test mode the reset pins bypass the reset synchronizers and reach every
# register of their domain directly. The tester releases them between captures.

# Transmit reset, timed against the capture pulses of tx_clk
set_input_delay 0.0 -clock tx_clk [get_ports tx_rst_n]
set_max_delay 12.218 -ignore_clock_latency -from [get_ports tx_rst_n]
set_false_path -hold -from [get_ports tx_rst_n]

# Receive reset, timed against the capture pulses of rx_clk
set_input_delay 0.0 -clock rx_clk [get_ports rx_rst_n]
set_max_delay 13.020 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# Ring reset, timed against scan_clk, which clocks the ring in capture
set_input_delay 0.0 -clock scan_clk [get_ports ring_rst_n]
set_max_delay 40.000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
