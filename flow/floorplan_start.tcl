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
set tie_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
            incr tie_count
        }
    }
}
set site_width 0.48
set row_height 3.78
set sized_area [expr {($cell_area + $macro_area) / $utilization}]
set sized_height [expr {round(sqrt($sized_area / $aspect_ratio) / $row_height) * $row_height}]
set sized_width [expr {round($aspect_ratio * $sized_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "cells %d (%d without ties), cell area %.0f um2, macro area %.0f um2" \
    $cell_count [expr {$cell_count - $tie_count}] $cell_area $macro_area]
puts [format "core %.2f x %.2f um (fixed), %.2f x %.2f um from this netlist, utilization %.1f%%" \
    $core_width $core_height $sized_width $sized_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "die %.2f x %.2f um, %.0f um2, width/height %.3f" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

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

proc down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc place {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round(($::core_margin_x + $x) * $dbu)}] [expr {round(($::core_margin_y + $y) * $dbu)}]
    $inst setPlacementStatus FIRM
}

# keep-outs
# the halo cuts the rows, and a hard blockage over it also keeps the global placer out
proc keep_out {macros} {
    set block [ord::get_db_block]
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    foreach inst $macros {
        odb::dbBox_create $inst $halo $halo $halo $halo
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
    cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo
}

# macro places and utilization
proc report_floorplan {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [concat $::banks $::weights] {
        set box [$inst getBBox]
        puts [format "%-40s %-4s %8.2f %8.2f" [$inst getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    puts [format "utilization %.1f %%" [expr {100 * ($::cell_area + $::macro_area) / ($::core_width * $::core_height)}]]
}
