# ----------------------------------------------------------------------------
# registers.tcl
# Register queries for the floorplan, scan and checks
# ----------------------------------------------------------------------------

# ------------------------------------------------------------ Clock roots ---
# The instances whose outputs start each domain's clock, by name pattern
set clock_roots {
    tx   u_tx_occ.*
    rx   u_rx_occ.*
    ring u_ring_clk_mux.*
}

# Clock pins that a trace passes through: buffers, inverters, clock gates
set clock_through {A CLK}

# Domain of the net on a clock pin: tx, rx or ring behind a clock root, the
# port name for a register clocked straight from a port, else empty.
proc clock_domain {iterm} {
    global clock_roots clock_through clock_domain_of
    set net [$iterm getNet]
    set path {}
    set domain ""
    while {$net ne "NULL"} {
        if {[info exists clock_domain_of($net)]} {
            set domain $clock_domain_of($net)
            break
        }
        lappend path $net
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set domain [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        foreach {name pattern} $clock_roots {
            if {[string match $pattern [$inst getName]]} { set domain $name }
        }
        if {$domain ne ""} break
        set net "NULL"
        foreach pin $clock_through {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    foreach seen $path { set clock_domain_of($seen) $domain }
    return $domain
}

# ---------------------------------------------------------- Register cells ---
proc is_flop {master} {
    regexp {^sky130_fd_sc_hd__(s?e?df[a-z]+)_[0-9]+$} [$master getName]
}

proc is_scan_flop {master} {
    regexp {^sky130_fd_sc_hd__se?df[a-z]+_[0-9]+$} [$master getName]
}

# dfxtp_1 becomes sdfxtp_1 and edfxtp_1 becomes sedfxtp_1
proc scan_twin {master} {
    return [[ord::get_db] findMaster [regsub {^sky130_fd_sc_hd__} [$master getName] sky130_fd_sc_hd__s]]
}

proc clock_pin {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
    return $pin
}

# The pulse-gate registers of the clock controllers run on the functional
# clock straight from the pin, ahead of the scan multiplexer, so they cannot
# be scanned.
proc is_scan_candidate {inst} {
    set master [$inst getMaster]
    if {![is_flop $master]} { return 0 }
    set domain [clock_domain [clock_pin $inst]]
    return [expr {$domain in {tx rx ring}}]
}

# First stages of the synchronizers, which no chain may end on
proc is_sync_first_stage {inst} {
    string match {*stage1_q*} [$inst getName]
}
