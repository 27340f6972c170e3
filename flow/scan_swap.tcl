# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace functional flops by their scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] registers.tcl]
read_stage 1_floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------ Swap ---
# A twin has two more pins than its flop, so each flop is rebuilt under its
# own name: same nets, scan_en on SCE, SCD open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [is_scan_flop $master]} continue
    if {![is_scan_candidate $inst]} {
        lappend kept [$inst getName]
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [scan_twin $master] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

puts "Scan swap: $swapped flops replaced by their scan twins, [llength $kept] kept:"
foreach name [lsort $kept] { puts "  $name" }

write_stage 2_scan
