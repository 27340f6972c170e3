# ----------------------------------------------------------------------------
# clock_pin_delays.tcl
# Pin to clock multiplexer delays for the pin-level bench
# ----------------------------------------------------------------------------
# Run by the layout tool with the flow's environment, DEF (the routed layout),
# SPEF (its maximum RC parasitics) and ARGS (the plusargs file to write).

source [file join [file dirname [info script]] setup.tcl]
read_def $::env(DEF)
read_sdc $constraints/prut_rcg_func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ Test inputs ---
# The func constraints hold test_mode and scan_en at 0, which would block
# their paths. Each test input gets its own virtual clock instead, so that an
# arrival at a pin reached by several inputs can be told apart.
unset_case_analysis [get_ports {test_mode scan_en}]
foreach port {scan_clk scan_en test_mode} {
    create_clock -name probe_$port -period 100.0
    set_input_delay 0.0 -clock probe_$port [get_ports $port]
}

# ---------------------------------------------------------------- Figures ---
# Bench name, source pin and cell pin. The synchronizer's first stage is
# found by its register name, because synthesis appends the cell type.
set figures {
    tx_clk          tx_clk    u_tx_occ.u_pulse_gate.u_cell/CLK
    tx_scan_clk     scan_clk  u_tx_occ.u_clock_mux.u_cell/A1
    tx_scan_en      scan_en   u_tx_occ.u_clock_mux.u_cell/S
    tx_test_mode    test_mode u_tx_occ.u_occ_test_sync.stage1_q*/D
    rx_clk          rx_clk    u_rx_occ.u_pulse_gate.u_cell/CLK
    rx_scan_clk     scan_clk  u_rx_occ.u_clock_mux.u_cell/A1
    rx_scan_en      scan_en   u_rx_occ.u_clock_mux.u_cell/S
    rx_test_mode    test_mode u_rx_occ.u_occ_test_sync.stage1_q*/D
    ring_clk        ring_clk  u_ring_clk_mux.u_cell/A0
    ring_scan_clk   scan_clk  u_ring_clk_mux.u_cell/A1
    ring_test_mode  test_mode u_ring_clk_mux.u_cell/S
}

set failures {}
set lines {}
puts [format "%-16s %-10s %-46s %8s %8s" figure source pin rise fall]
foreach {name source pattern} $figures {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] != 1} {
        lappend failures "$name: [llength $pins] pins match $pattern"
        continue
    }
    set pin [get_full_name $pins]

    # A functional clock reaches the pin as its rising edge and its falling
    # edge, which comes half a period later. A test input rises and falls at
    # its probe's rising edge.
    if {$source in {tx_clk rx_clk ring_clk}} {
        set waveform [[get_clocks $source] waveform]
        set heads [list "($source ^)" r [sta::time_sta_ui [lindex $waveform 0]] \
                        "($source v)" f [sta::time_sta_ui [lindex $waveform 1]]]
    } else {
        set heads [list "(probe_$source ^)" r 0.0 "(probe_$source ^)" f 0.0]
    }
    with_output_to_variable text { report_arrival -digits 3 $pins }
    set times {}
    foreach {head edge offset} $heads {
        set time ""
        foreach line [split $text \n] {
            set line [string trim $line]
            if {[string first $head $line] != 0} continue
            if {[regexp "$edge \[-0-9.\]+:(\[-0-9.\]+)" $line all late]} {
                set time [format %.3f [expr {$late - $offset}]]
            }
        }
        if {$time eq ""} {
            lappend failures "$name: no $edge arrival from $source at $pin"
            set time -
        }
        lappend times $time
    }
    lassign $times rise fall
    puts [format "%-16s %-10s %-46s %8s %8s" $name $source $pin $rise $fall]
    lappend lines "+${name}_rise_ns=$rise" "+${name}_fall_ns=$fall"
}

# ----------------------------------------------------------------- Verdict ---
if {[llength $failures]} {
    puts "CLOCK PIN DELAYS FAIL: [llength $failures] figures missing"
    foreach failure $failures { puts "  $failure" }
    exit 1
}
set args [open $::env(ARGS) w]
puts $args [join $lines \n]
close $args
puts "CLOCK PIN DELAYS PASS: $::env(ARGS)"
