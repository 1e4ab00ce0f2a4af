set project_dir [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "freeport_azr"}]
set wide [expr {$level eq "freeport_azr_wide"}]
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {$wide} {
    source [file join $project_dir flow settings_wide.tcl]
    set bank_master RM_IHPSG13_1P_1024x32_c2_bm_bist
} else {
    source [file join $project_dir flow settings.tcl]
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $project_dir build $level 3_2_dplace.odb]}]
set floorplan_database [file join [file dirname $database] 2_1_floorplan.odb]

set failures 0
proc result {ok item detail} {
    puts [format "%-4s %-34s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization at floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_database
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set used [expr {$area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
result [expr {abs($used - $utilization) <= 0.01}] "utilization at floorplan" [format "%.1f %% (target %.0f %% +- 1)" [expr {100 * $used}] [expr {100 * $utilization}]]
set ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($ratio - $aspect_ratio) <= 0.01}] "core aspect ratio" [format "%.3f (target %.2f)" $ratio $aspect_ratio]

# macros
set banks {}
set weights {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $bank_master { lappend banks $inst } \
        RM_IHPSG13_1P_256x48_c2_bm_bist { lappend weights $inst }
}
result [expr {[llength $banks] == 8 && [llength $weights] == 2}] "macro count" "[llength $banks] banks, [llength $weights] weight SRAMs"
set macros [concat $banks $weights]

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set bad_halos {}
foreach macro $macros {
    set box [$macro getHalo]
    if {$box eq "NULL" || [$box xMin] != $halo || [$box yMin] != $halo || [$box xMax] != $halo || [$box yMax] != $halo} {
        lappend bad_halos [$macro getName]
    }
}
result [expr {![llength $bad_halos]}] "10 um halo on every macro" $bad_halos
set intruders 0
set rows_inside 0
foreach macro $macros {
    set box [$macro getBBox]
    set zone [odb::Rect]
    $zone init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $zone]} {
            incr rows_inside
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[overlaps [$inst getBBox] $zone]} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0 && $rows_inside == 0}] "nothing inside the keep-outs" "$intruders cells, $rows_inside rows"

if {$wide} {
    # orientation and spacing
    # two rows of four from the west keep-out, the south row flipped (MX,
    # pins up) and the north row upright (R0, pins down), neighbours 20 um apart
    set rows {}
    foreach bank $banks {
        dict lappend rows [[$bank getBBox] yMin] $bank
    }
    set row_starts [lsort -integer [dict keys $rows]]
    result [expr {[llength $row_starts] == 2 && [llength [dict get $rows [lindex $row_starts 0]]] == 4}] "two bank rows of four" \
        [lmap start $row_starts {llength [dict get $rows $start]}]
    set orientations {}
    set gaps {}
    set starts {}
    foreach start $row_starts {
        set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $start]]
        lappend orientations [lmap bank $row {$bank getOrient}]
        lappend starts [format "%.2f" [microns [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]]]
        foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
            lappend gaps [format "%.2f" [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
        }
    }
    result [expr {$orientations eq {{MX MX MX MX} {R0 R0 R0 R0}}}] "bank orientation" "south [lindex $orientations 0], north [lindex $orientations 1]"
    set gaps_ok [expr {[llength $gaps] == 6}]
    foreach gap $gaps {
        if {$gap < $bank_gap || $gap > $bank_gap + 1} {
            set gaps_ok 0
        }
    }
    result $gaps_ok "gaps between neighbours" "$gaps um (gap $bank_gap, up to +1)"
    set starts_ok [expr {[llength $starts] == 2}]
    foreach start $starts {
        if {$start < $macro_halo || $start > $macro_halo + 1} {
            set starts_ok 0
        }
    }
    result $starts_ok "rows from the west keep-out" "$starts um (keep-out $macro_halo, up to +1)"
    set south_row [dict get $rows [lindex $row_starts 0]]
    set north_row [dict get $rows [lindex $row_starts end]]
    set south_bottom [microns [expr {[[[lindex $south_row 0] getBBox] yMin] - [$core yMin]}]]
    set north_top [microns [expr {[$core yMax] - [[[lindex $north_row 0] getBBox] yMax]}]]
    result [expr {$south_bottom >= $south_band + $macro_halo && $south_bottom <= $south_band + $macro_halo + 4 && $north_top >= $macro_halo && $north_top <= $macro_halo + 4}] \
        "south band and north edge" [format "south row %.2f um over the core edge, north row %.2f um under it" $south_bottom $north_top]

    # weight srams in the band, under the east pair of banks and beyond their pin strips
    set band_bottom [tcl::mathfunc::max {*}[lmap bank $south_row {[$bank getBBox] yMax}]]
    set band_top [tcl::mathfunc::min {*}[lmap bank $north_row {[$bank getBBox] yMin}]]
    set east_pair [lrange [lsort -integer [lmap bank $north_row {[$bank getBBox] xMin}]] 2 3]
    set east_west [lindex $east_pair 0]
    set east_east [expr {[lindex $east_pair 1] + [[[lindex $banks 0] getMaster] getWidth]}]
    set strip [expr {round((2 * $macro_halo + $pin_strip) * $dbu)}]
    set weights_ok [expr {[llength $weights] == 2}]
    foreach weight $weights {
        set box [$weight getBBox]
        if {[$box xMin] < $east_west || [$box xMax] > $east_east || [$box yMin] < $band_bottom + $strip || [$box yMax] > $band_top - $strip} {
            set weights_ok 0
        }
    }
    result $weights_ok "weight SRAMs under the east banks" [lmap weight $weights {format "%s (%.2f, %.2f)" [$weight getName] \
        [microns [[$weight getBBox] xMin]] [microns [[$weight getBBox] yMin]]}]
    set ahb_west [expr {[tcl::mathfunc::max {*}[lmap bank $north_row {[$bank getBBox] xMax}]] + round($macro_halo * $dbu)}]
    set rx_south $band_bottom
    set rx_north $band_top
} else {
    # orientation and spacing
    # counting up each column the banks are MX, R0, MX, R0: the lower bank of each pair faces up
    set columns {}
    foreach bank $banks {
        dict lappend columns [[$bank getBBox] xMin] $bank
    }
    set column_starts [lsort -integer [dict keys $columns]]
    result [expr {[llength $column_starts] == 2}] "two bank columns" "[llength $column_starts] columns"
    set orientations {}
    set gaps {}
    foreach start $column_starts {
        set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $start]]
        lappend orientations [lmap bank $stack {$bank getOrient}]
        foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
            lappend gaps [format "%.1f" [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]]
        }
    }
    set expected {MX R0 MX R0}
    result [expr {[lindex $orientations 0] eq $expected && [lindex $orientations 1] eq $expected}] "bank orientation" $orientations
    set gaps_ok 1
    foreach {channel_b back channel_a} $gaps {
        if {$channel_b < $channel || $channel_b > $channel + 2 || $back < $back_gap || $back > $back_gap + 2 || $channel_a < $channel || $channel_a > $channel + 2} {
            set gaps_ok 0
        }
    }
    result $gaps_ok "channels and backs" "$gaps um (channel $channel, back $back_gap, up to +2)"
    if {[llength $column_starts] == 2} {
        set west [lindex [dict get $columns [lindex $column_starts 0]] 0]
        set east [lindex [dict get $columns [lindex $column_starts 1]] 0]
        set between [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        result [expr {$between >= $column_gap && $between <= $column_gap + 1}] "column gap" [format "%.2f um" $between]
    }
    set ahb_west [$die xMin]
    set rx_south [$die yMin]
    set rx_north [$die yMax]
}
set weight_order [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $weights]
result [expr {[lmap weight $weight_order {$weight getOrient}] eq {MX R0}}] "weight SRAM orientation" [lmap weight $weight_order {list [$weight getName] [$weight getOrient]}]

# read-capture registers
set distances {}
set capture_ok 1
foreach bank [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
    set worst 0.0
    set found 0
    foreach iterm [$bank getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} continue
            set box [$load getBBox]
            set distance [microns [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
            set worst [expr {max($worst, $distance)}]
            incr found
        }
    }
    lappend distances [format "%.0f" $worst]
    if {$found != 32 || $worst > 50} {
        set capture_ok 0
    }
}
result $capture_ok "read capture within 50 um" "$distances um"

# pins by interface
proc edge_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top]
    return [list [lindex [lsort -integer -stride 2 -index 0 $distances] 1] $x $y]
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [edge_of $bterm] edge x y
    switch -glob $name {
        rx_* { set ok [expr {$edge eq "left" && $y > $rx_south && $y < $rx_north}] }
        az_* { set ok [expr {$edge eq "right"}] }
        clk_* { set ok [expr {$edge eq "bottom" && [microns $x] < 50}] }
        h* { set ok [expr {$edge eq "top" && $x > $ahb_west}] }
        rst_* - scan_* { set ok [expr {$edge eq "bottom" && $x < [$die xMax] / 2}] }
        default { set ok 0 }
    }
    if {!$ok} {
        lappend misplaced "$name ($edge)"
    }
}
result [expr {![llength $misplaced]}] "pin sides" [lrange $misplaced 0 9]

# supply pins and layers
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_layers pin:[[$box getTechLayer] getName] 1
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set supply_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
set supply_layers [lsort [dict keys $supply_layers]]
result [expr {$supply_layers eq {Metal1 Metal5 TopMetal1 pin:TopMetal1}}] "grid layers" $supply_layers

# routing layers in the flow's settings
set setup [read [open [file join $project_dir flow setup.tcl]]]
set config [read [open [file join $project_dir flow config.mk]]]
set layers_ok [expr {[regexp {set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5} $setup]
    && [regexp -line {^export MIN_ROUTING_LAYER = Metal1$} $config] && [regexp -line {^export MAX_ROUTING_LAYER = Metal5$} $config]}]
result $layers_ok "signal routing on Metal1 to Metal5" "flow/setup.tcl, flow/config.mk"

# scan
set scan 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}
result [expr {$scan > 0 && ![llength $plain]}] "scan flops" "$scan scan flops, [llength $plain] without scan"

if {$failures} {
    puts "check_floorplan: $failures checks failed on $database"
    exit 1
}
puts "check_floorplan: all checks passed on $database"
