source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(SYNTH_ODB)
read_constraints
source [file join $platform_dir setRC.tcl]

# netlist cleanup
eliminate_dead_logic
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}
# abc buffers go before the core is sized, so it counts logic only
remove_buffers

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set site_width 0.48
set row_height 3.78
set sized_area [expr {($cell_area + $macro_area) / $utilization}]
set sized_height [expr {round(sqrt($sized_area / $aspect_ratio) / $row_height) * $row_height}]
set sized_width [expr {round($aspect_ratio * $sized_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cell_count $cell_area $macro_area]
puts [format "core %.2f x %.2f um (frozen), %.2f x %.2f um from this netlist, utilization %.1f%%" \
    $core_width $core_height $sized_width $sized_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# macros by master, in instance name order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set banks [macros_of $bank_master]
set weights [macros_of $weight_master]
if {[llength $banks] != 8 || [llength $weights] != 2} {
    stop "expected 8 history banks and 2 weight SRAMs, found [llength $banks] and [llength $weights]"
}

proc up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc place {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round(($::core_margin_x + $x) * $dbu)}] [expr {round(($::core_margin_y + $y) * $dbu)}]
    $inst setPlacementStatus FIRM
}

# history banks
# two columns of four, counting up from the south band: row 4 (MX, pins up),
# channel B, row 3, the backs of rows 3 and 2, row 2 (MX), channel A, row 1.
# positions round up to the row grid, so no channel or gap comes out narrower
set bank_master_db [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_db getHeight]) / $dbu}]
set column_x [list $west_column [up [expr {$west_column + $bank_width + $column_gap}] $site_width]]
set row4_y [up [expr {$south_band + $macro_halo}] $row_height]
set row3_y [up [expr {$row4_y + $bank_height + $channel}] $row_height]
set row2_y [up [expr {$row3_y + $bank_height + $back_gap}] $row_height]
set row1_y [up [expr {$row2_y + $bank_height + $channel}] $row_height]
set bank_rows [list [list $row1_y R0] [list $row2_y MX] [list $row3_y R0] [list $row4_y MX]]
foreach bank $banks slot {0 1 2 3 4 5 6 7} {
    set pair [expr {$slot / 4}]
    set column [expr {($slot / 2) % 2}]
    lassign [lindex $bank_rows [expr {2 * $pair + $slot % 2}]] y orient
    place $bank [lindex $column_x $column] $y $orient
}
set north_band [expr {$core_height - $row1_y - $bank_height - $macro_halo}]
if {$north_band < 100} {
    stop [format "the north band is %.0f um high, the outline is too small for the bank stack" $north_band]
}

# weight srams
# W0 along the top of the datapath region, W1 along the bottom flipped (pins up)
set weight_master_db [[lindex $weights 0] getMaster]
set weight_width [expr {double([$weight_master_db getWidth]) / $dbu}]
set weight_height [expr {double([$weight_master_db getHeight]) / $dbu}]
set datapath_x [expr {[lindex $column_x 1] + $bank_width + $column_gap}]
set datapath_width [expr {$core_width - $datapath_x}]
if {$datapath_width < $weight_width + 2 * $macro_halo} {
    stop [format "the datapath region is %.0f um wide, too narrow for a weight SRAM" $datapath_width]
}
set weight_x [up [expr {$datapath_x + ($datapath_width - $weight_width) / 2}] $site_width]
place [lindex $weights 0] $weight_x [expr {$core_height - $weight_height}] R0
place [lindex $weights 1] $weight_x 0 MX

# keep-outs
# the halo cuts the rows, and a hard blockage over it also keeps the global placer out
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $banks $weights] {
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# column gaps
# rows between the columns beside a bank are reachable only from the channel
# ends, so they are removed and the gap is left to vertical routing
proc cut_rows_in {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} continue
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        odb::dbRow_destroy $row
        set left [expr {($x1 - $x) / $step}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient $direction $left $step
        }
        set start [expr {$x + (($x2 - $x + $step - 1) / $step) * $step}]
        set right [expr {([$box xMax] - $start) / $step}]
        if {$right > 0} {
            odb::dbRow_create $block ${name}_e $site $start $y $orient $direction $right $step
        }
    }
}
foreach slot {0 1 4 5} {
    set west [[lindex $banks $slot] getBBox]
    set east [[lindex $banks [expr {$slot + 2}]] getBBox]
    cut_rows_in [$west xMax] [expr {[$west yMin] - $halo}] [$east xMin] [expr {[$west yMax] + $halo}]
}

check_macros
check_supplies
puts [format "north band %.0f um, datapath region from x = %.0f um" $north_band [expr {$core_margin_x + $datapath_x}]]
foreach inst [concat $banks $weights] {
    set box [$inst getBBox]
    puts [format "%-40s %-4s %8.2f %8.2f" [$inst getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts [format "utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

check_constraints
save_stage 2_1_floorplan.odb
