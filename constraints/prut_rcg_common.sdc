# ----------------------------------------------------------------------------
# prut_rcg_common.sdc
# Environment and port budgets of all modes
# ----------------------------------------------------------------------------
# The mode file sets port_clock(tx|rx|ring|scan) to the clock that times each
# interface in that mode, then sources this file.

# ------------------------------------------------------------- Environment ---
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# ------------------------------------------------------------ Port budgets ---
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Transmit samples and station epoch
set outside [at_mean_arrival $port_clock(tx)]
set_output_delay {*}$outside -max 5.5 [get_ports {tx_out_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {tx_out_*}]
set_input_delay  {*}$outside -max 4.9 [get_ports epoch_in]
set_input_delay  {*}$outside -min 0.0 [get_ports epoch_in]

# Receive samples
set outside [at_mean_arrival $port_clock(rx)]
set_input_delay  {*}$outside -max 6.0 [get_ports {rx_in_*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {rx_in_*}]

# Register ring
set outside [at_mean_arrival $port_clock(ring)]
set_input_delay  {*}$outside -max 20.0 [get_ports {ring_in_*}]
set_input_delay  {*}$outside -min 0.0  [get_ports {ring_in_*}]
set_output_delay {*}$outside -max 22.0 [get_ports {ring_out_*}]
set_output_delay {*}$outside -min 0.0  [get_ports {ring_out_*}]

# Scan data
if {[info exists port_clock(scan)]} {
    set outside [at_mean_arrival $port_clock(scan)]
    set_input_delay  {*}$outside -max 16.0 [get_ports {scan_in*}]
    set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in*}]
    set_output_delay {*}$outside -max 16.0 [get_ports {scan_out*}]
    set_output_delay {*}$outside -min 0.0  [get_ports {scan_out*}]
}
