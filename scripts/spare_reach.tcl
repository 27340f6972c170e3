# ----------------------------------------------------------------------------
# spare_reach.tcl
# Delay that one spare gate adds to a path
# ----------------------------------------------------------------------------
# Run by the layout tool with the flow's environment. A metal fix that puts a
# spare gate into a path gives the driver a wire of length L to the gate and
# the gate a wire of length L back to the load. Each case below is one such
# path, timed at ss against the same path without the gate.

set flow [file join [file dirname [info script]] .. flow]
source [file join $flow setup.tcl]

set work [file join $flow_dir spare_reach]
file mkdir $work

set gates {
    buf_2   A
    buf_4   A
    inv_2   A
    nand2_1 {A B}
    nor2_1  {A B}
    xnor2_1 {A B}
    a22oi_1 {A1 A2 B1 B2}
    o21ai_1 {A1 A2 B1}
    a21oi_1 {A1 A2 B1}
}
set drivers {dfrtp_1 nand2_1}
set lengths {0 100 200 300 400 500 600 700 800 1000 1200}
# Wiring by name: one layer, or the horizontal and the vertical layer
set wirings {
    met2      {-layer met2}
    met3      {-layer met3}
    met3/met2 {-layers {met3 met2}}
}
set budget  1.0
set period  20.0

# ---------------------------------------------------------------- Netlist ---
# Every case has its own launch flop, driver and capture flop. Each gate
# input is timed in a case of its own. The other inputs are left open,
# because a tie cell would hold some gates at a constant output.
set cases {}
set verilog [open $work/spare_reach.v w]
puts $verilog "module spare_reach (input clk, input rst_n);"
proc cell {master name pins} {
    set connections [join [lmap {pin net} $pins { format ".%s(%s)" $pin $net }] ", "]
    puts $::verilog "  sky130_fd_sc_hd__$master $name ($connections);"
}
set index 0
foreach driver $drivers {
    foreach {gate inputs} [concat {none A} $gates] {
        foreach input $inputs {
            foreach length [expr {$gate eq "none" ? 0 : $lengths}] {
                set case c$index
                incr index
                lappend cases [list $case $driver $gate $input $length]
                puts $verilog "  wire ${case}_q, ${case}_d, ${case}_in, ${case}_lo, ${case}_hi;"
                cell dfrtp_1 ${case}_launch [list CLK clk D ${case}_q RESET_B rst_n Q ${case}_q]
                cell conb_1 ${case}_tie [list HI ${case}_hi LO ${case}_lo]
                if {$driver eq "nand2_1"} {
                    cell nand2_1 ${case}_driver [list A ${case}_q B ${case}_hi Y ${case}_in]
                } else {
                    puts $verilog "  assign ${case}_in = ${case}_q;"
                }
                if {$gate eq "none"} {
                    puts $verilog "  assign ${case}_d = ${case}_in;"
                } else {
                    set pins [list $input ${case}_in]
                    lappend pins [expr {[string match buf* $gate] ? "X" : "Y"}] ${case}_d
                    cell $gate ${case}_spare $pins
                }
                cell sdfrtp_1 ${case}_capture [list CLK clk D ${case}_d SCD ${case}_lo SCE ${case}_lo RESET_B rst_n]
            }
        }
    }
}
puts $verilog "endmodule"
close $verilog

read_verilog $work/spare_reach.v
link_design spare_reach
initialize_floorplan -die_area {0 0 1500 20000} -core_area {10 10 1490 19990} -site unithd

# -------------------------------------------------------------- Placement ---
# Driver and capture flop stand together, the spare gate L/2 east and L/2
# north, so that a wire of length L runs half on each routing direction.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set y 20
foreach entry $cases {
    lassign $entry case driver gate input length
    foreach {suffix x dy} [list launch 20 0 tie 40 0 driver 20 0 capture 20 0 spare [expr {20 + $length / 2.0}] [expr {$length / 2.0}]] {
        set inst [$block findInst ${case}_$suffix]
        if {$inst eq "NULL"} continue
        $inst setLocation [expr {round($x * $dbu)}] [expr {round(($y + $dy) * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    set y [expr {$y + 40}]
}

create_clock -name clk -period $period [get_ports clk]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_transition 0.1 [all_inputs]
source $platform/setRC.tcl

# ----------------------------------------------------------------- Timing ---
proc capture_slack {case} {
    get_property [get_pins ${case}_capture/D] slack_max
}

foreach {layer option} $wirings {
    set_wire_rc -signal {*}$option
    estimate_parasitics -placement
    foreach entry $cases {
        lassign $entry case driver gate input length
        set slack [capture_slack $case]
        if {$gate eq "none"} {
            set base($driver) $slack
            continue
        }
        set added [expr {$base($driver) - $slack}]
        set key $layer,$driver,$gate,$length
        if {![info exists worst($key)] || $added > $worst($key)} { set worst($key) $added }
    }
}

# ----------------------------------------------------------------- Tables ---
set names [dict keys $gates]
foreach layer [dict keys $wirings] {
    foreach driver $drivers {
        puts "\nAdded delay (ns), ss, $driver driver, wires on $layer, worst input of each gate"
        puts [format "%7s %s" "L (um)" [join [lmap gate $names { format %8s $gate }] ""]]
        foreach length $lengths {
            set row [format "%7d " $length]
            foreach gate $names { append row [format %8.3f $worst($layer,$driver,$gate,$length)] }
            puts $row
        }
    }
}

# Length at which the slowest gate of the mix reaches the budget, found by
# linear interpolation between the table's lengths
puts ""
foreach layer [dict keys $wirings] {
    foreach driver $drivers {
        set previous_length 0
        set previous_delay 0.0
        set reach ""
        foreach length $lengths {
            set delay 0.0
            set slowest ""
            foreach gate $names {
                if {$worst($layer,$driver,$gate,$length) > $delay} {
                    set delay $worst($layer,$driver,$gate,$length)
                    set slowest $gate
                }
            }
            if {$delay >= $budget && $reach eq ""} {
                set reach [expr {$previous_length + ($budget - $previous_delay) * ($length - $previous_length) /
                                 ($delay - $previous_delay)}]
                puts [format "Reach %s %s: %.0f um, where %s adds %.1f ns" $layer $driver $reach $slowest $budget]
            }
            set previous_length $length
            set previous_delay $delay
        }
        if {$reach eq ""} { puts "Reach $layer $driver: over [lindex $lengths end] um" }
    }
}
