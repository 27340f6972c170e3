# ----------------------------------------------------------------------------
# prut_rcg_func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------ Clocks ---
create_clock -name tx_clk   -period 12.218 [get_ports tx_clk]
create_clock -name rx_clk   -period 13.020 [get_ports rx_clk]
create_clock -name ring_clk -period 50.000 [get_ports ring_clk]

set_clock_uncertainty -setup 0.35 [get_clocks tx_clk]
set_clock_uncertainty -setup 0.40 [get_clocks rx_clk]
set_clock_uncertainty -setup 1.00 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {tx_clk rx_clk ring_clk}]

# -------------------------------------------------------------------- Mode ---
# Functional mode: both test controls are held low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test controller holds the scan inputs low outside test mode
set_case_analysis 0 [get_ports {scan_in[*]}]

# ------------------------------------------------------ Environment, ports ---
set port_clock(tx)   tx_clk
set port_clock(rx)   rx_clk
set port_clock(ring) ring_clk
source [file join [file dirname [info script]] prut_rcg_common.sdc]

# --------------------------------------------------------------- Crossings ---
# Every crossing goes through a synchronizer. The bound keeps the skew between
# the bits of a Gray-coded or qualified word below the faster clock's period.

# Gray frame count, epoch reference and transmit in-reset flag to receive
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks rx_clk]

# Posted writes, snapshot acknowledge, ring in-reset flag and command write
# pointer, ring to transmit
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tx_clk]

# Write acknowledge, status and command read pointer, transmit to ring
set_max_delay 12.218 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks ring_clk]

# Posted writes, snapshot acknowledge and ring in-reset flag, ring to receive
set_max_delay 13.020 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rx_clk]

# Write acknowledge, status, dump bank and range log index, receive to ring
set_max_delay 13.020 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks ring_clk]

# ----------------------------------------------------- Asynchronous inputs ---
# Each input gets a clock so that its paths are timed, and a delay bound in
# place of that clock's check.

# Transmit reset, released through its reset synchronizer
set_input_delay 0.0 -clock tx_clk [get_ports tx_rst_n]
set_max_delay 12.218 -ignore_clock_latency -from [get_ports tx_rst_n]
set_false_path -hold -from [get_ports tx_rst_n]

# Receive reset, released through its reset synchronizer
set_input_delay 0.0 -clock rx_clk [get_ports rx_rst_n]
set_max_delay 13.020 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# Ring reset, released through its reset synchronizer
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 50.000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The pulse gates sample scan_clk as data through two-stage synchronizers
set_input_delay 0.0 -clock tx_clk [get_ports scan_clk]
set_max_delay 12.218 -ignore_clock_latency -from [get_ports scan_clk]
set_false_path -hold -from [get_ports scan_clk]
