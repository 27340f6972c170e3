# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macro row, keep-outs, pins and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] registers.tcl]

read_verilog $::env(NETLIST)
link_design prut_rcg
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ---------------------------------------------------------------- Outline ---
# The outline is that of the frozen netlist, 45% starting utilization on a
# 4:1 die (specification section 10). The cell area is counted with the scan
# twins, only to report the utilization on this outline.
set row_height 2.72
set site_width 0.46
set margin_x    10.12
set margin_y    10.88
set core_width  4727.42
set core_height 1166.88
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_candidate $inst]} { set master [scan_twin $master] }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.4f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

# -------------------------------------------------------------- Macro row ---
# West to east: the dump and range-log column, then the command memory and the
# four code memories. Orientations alternate so that each channel carries the
# side pins of one port and one clock domain.
set west_margin 80.0
set channel 60.0
set column_gap 60.0

# The channel east of the column carries the command memory's ring pins and
# the write wires that leave the column gap, about 150 nets. At 60 um global
# routing overflowed there by one track once the SRAM port registers were
# held beside their pins.
set column_channel 70.0

proc macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
    }
    error "no macro matches $pattern"
}
proc width_of {inst}  { expr {double([[$inst getMaster] getWidth])  / [[ord::get_db_block] getDefUnits]} }
proc height_of {inst} { expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDefUnits]} }

# Macro edges sit on the site and row grid of the core, rounded outwards
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
proc on_sites {x} { expr {$::core_x + ceil(($x - $::core_x) / $::site_width - 1e-6) * $::site_width} }
proc on_rows {y}  { expr {$::core_y + ceil(($y - $::core_y) / $::row_height - 1e-6) * $::row_height} }

set dump [macro u_dump_ram.*]
set rlog [macro u_rlog_ram.*]
set column_height [expr {[height_of $rlog] + $column_gap + [height_of $dump]}]
set x [on_sites [expr {$core_x + $west_margin}]]
set gap_top [on_rows [expr {$core_y + ($core_height - $column_height) / 2 + [height_of $rlog] + $column_gap}]]
set gap_bottom [expr {$gap_top - $column_gap}]
place_macro -macro_name [$dump getName] -location [list $x $gap_top] -orientation R0 -exact
place_macro -macro_name [$rlog getName] -location [list $x [expr {$gap_bottom - [height_of $rlog]}]] -orientation MX -exact
set column_west $x
set column_east [expr {$x + [width_of $dump]}]

# Keep-outs hold the channels and the column gap free of cells
set keep_outs {}
lappend keep_outs [list $column_west $gap_bottom $column_east $gap_top]

set previous_east $column_east
set previous_low  [expr {$gap_bottom - [height_of $rlog]}]
set previous_high [expr {$gap_top + [height_of $dump]}]
foreach {pattern orientation} {
    u_cmd_ram.*   R0
    u_code_ram0.* MY
    u_code_ram1.* R0
    u_code_ram2.* MY
    u_code_ram3.* R0
} {
    set inst [macro $pattern]
    set width [expr {$previous_east == $column_east ? $column_channel : $channel}]
    set x [on_sites [expr {$previous_east + $width}]]
    set y [on_rows [expr {$core_y + ($core_height - [height_of $inst]) / 2}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set low  [expr {min($y, $previous_low)}]
    set high [expr {max($y + [height_of $inst], $previous_high)}]
    lappend keep_outs [list $previous_east $low $x $high]
    set previous_east [expr {$x + [width_of $inst]}]
    set previous_low  $y
    set previous_high [expr {$y + [height_of $inst]}]
}
if {$previous_east > $core_x + $core_width - $channel} {
    error "the macro row ends [format %.1f $previous_east] um from the west edge and leaves no east margin"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# The rows under a keep-out go too, so that no tap or endcap lands there
proc cut_rows_under {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set pitch  [$row getSpacing]
        lassign [$row getOrigin] x y
        set sites  [$row getSiteCount]
        odb::dbRow_destroy $row
        set west [expr {($x1 - $x) / $pitch}]
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $pitch
        }
        set skip [expr {($x2 - $x + $pitch - 1) / $pitch}]
        if {$skip < $sites} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $skip * $pitch}] $y $orient \
                HORIZONTAL [expr {$sites - $skip}] $pitch
        }
    }
}

foreach area $keep_outs {
    lassign [lmap value $area { expr {round($value * $dbu)} }] x1 y1 x2 y2
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    cut_rows_under $x1 $y1 $x2 $y2
}

# Soft blockages before the channel mouths keep the placer's cells back from
# where the channel wires fan out, which global routing otherwise overflows.
# The rows under them go too: their rails would take the straps' via stacks,
# which cost the mouth a third of its vertical tracks.
set mouth 40.0
foreach area [lrange $keep_outs 1 end] {
    lassign $area x1 y1 x2 y2
    foreach {low high} [list [expr {$y1 - $mouth}] $y1 $y2 [expr {$y2 + $mouth}]] {
        lassign [lmap value [list $x1 $low $x2 $high] { expr {round($value * $dbu)} }] bx1 by1 bx2 by2
        set blockage [odb::dbBlockage_create $block $bx1 $by1 $bx2 $by2]
        $blockage setSoft
        cut_rows_under $bx1 $by1 $bx2 $by2
    }
}

# Soft blockages along the south faces of the row macros, which hold the
# port 0 data, mask and address pins. Their wires run along the rows just
# below, which overflowed in global routing while cells stood there.
set face_depth 40.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_c* [$inst getName]]} continue
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] \
        [expr {[$box yMin] - round($face_depth * $dbu)}] [$box xMax] [$box yMin]]
    $blockage setSoft
}

# ------------------------------------------------------------------- Pins ---
source [file join [file dirname [info script]] pin_map.tcl]
foreach pin [pin_table] {
    lassign $pin name edge layer position
    switch $edge {
        north { set location [list $position $die_height] }
        south { set location [list $position 0] }
        west  { set location [list 0 $position] }
        east  { set location [list $die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# ------------------------------------------------------------------- Taps ---
tapcell -distance 14 \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -endcap_master sky130_fd_sc_hd__decap_3 \
    -halo_width_x 2 -halo_width_y 2

write_stage 1_floorplan
