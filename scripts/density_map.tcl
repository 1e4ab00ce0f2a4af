# Standard-cell density per tile over the core, as a text grid with the
# north edge on top: the cells' area in each tile over the tile's area
# outside the macros and their keep-outs, in percent. A tile that is more
# than three quarters macro or keep-out reads "--".
set tile [expr {[info exists ::env(TILE)] ? $::env(TILE) : 100.0}]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set step [expr {round($tile * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $step))}]
set rows [expr {int(ceil(double([$core dy]) / $step))}]

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

# free area of each tile
set free {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $step}]
        set y0 [expr {[$core yMin] + $row * $step}]
        set x1 [expr {min($x0 + $step, [$core xMax])}]
        set y1 [expr {min($y0 + $step, [$core yMax])}]
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            set area [expr {$area - double([overlap $x0 $x1 [$box xMin] [$box xMax]]) * [overlap $y0 $y1 [$box yMin] [$box yMax]]}]
        }
        dict set free $column,$row [list $area [expr {double($x1 - $x0) * ($y1 - $y0)}]]
    }
}

# cell area by the tile of each cell's centre
set used {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set column [expr {min($columns - 1, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $step)}]
    set row [expr {min($rows - 1, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $step)}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[dict exists $used $column,$row]} {
        set area [expr {$area + [dict get $used $column,$row]}]
    }
    dict set used $column,$row $area
    incr cells
}

set lines [list [format "cell density of %s per %.0f um tile, in percent of the area outside the macros and keep-outs (north on top, x and y in um from the core's lower left corner)" \
    [file tail $::env(DB)] $tile]]
set header [format "%7s" ""]
for {set column 0} {$column < $columns} {incr column} {
    append header [format "%5.0f" [expr {$column * $tile}]]
}
lappend lines $header
set peak {0 {}}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%7.0f" [expr {$row * $tile}]]
    for {set column 0} {$column < $columns} {incr column} {
        lassign [dict get $free $column,$row] area whole
        set cell_area [expr {[dict exists $used $column,$row] ? [dict get $used $column,$row] : 0.0}]
        if {$area < 0.25 * $whole} {
            append line [format "%5s" --]
        } else {
            set density [expr {100.0 * $cell_area / $area}]
            append line [format "%5.0f" $density]
            if {$density > [lindex $peak 0]} { set peak [list $density [format "(%.0f, %.0f)" [expr {$column * $tile}] [expr {$row * $tile}]]] }
        }
    }
    lappend lines $line
}
lappend lines [format "%d cells, densest tile %.0f %% at %s" $cells {*}$peak]
set channel [open $::env(REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
