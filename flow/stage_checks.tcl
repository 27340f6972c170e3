# ----------------------------------------------------------------------------
# stage_checks.tcl
# Constraint, macro and supply checks of a placed stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
read_db $flow_dir/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}
proc fail {text} { lappend ::failures $text }

# ------------------------------------------------------------ Constraints ---
# A query that finds nothing, or an exception left with an empty list, warns
# while the constraints are read.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
    if {[regexp {STA-0(363|364|365|366|367|368|471)|not found} $line]} { fail "constraints: $line" }
}
source $platform/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[string trim $setup_log] ne ""} { fail "check_setup:\n$setup_log" }

# ----------------------------------------------------------------- Macros ---
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

utl::teeStringBegin
set placement_error [catch {check_placement -verbose} message]
set placement_log [utl::teeStringEnd]
if {$placement_error} { fail "check_placement: $message" }

# ---------------------------------------------------------------- Supplies ---
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net} message]} { fail "grid $net: $message" }
}

# ----------------------------------------------------------------- Verdict ---
if {[llength $failures]} {
    puts "STAGE CHECKS FAIL: [llength $failures] faults on $stage with $::env(SDC)"
    foreach failure [lrange $failures 0 49] { puts "  $failure" }
    exit 1
}
puts "STAGE CHECKS PASS: $stage with $::env(SDC)"
