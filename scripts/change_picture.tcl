# The change of a revision B level on its final layout: the cells that the
# ECO added (CELLS, lines "added NAME", "resized NAME" or "moved NAME") with
# the signal nets on their pins, over the macros: the whole die in PICTURE
# and the frame of the cells round their median place in ZOOM. Display controls
# work only in the GUI, so the script opens the database and then runs
# itself again inside a hidden GUI.
if {![gui::enabled]} {
    read_db $::env(DB)
    set block [ord::get_db_block]
    foreach kind {added resized moved} { set ::cells($kind) {} }
    set ::change_nets {}
    foreach file $::env(CELLS) {
        if {![file exists $file]} continue
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
            if {![llength $line]} continue
            lassign $line kind name
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![info exists ::cells($kind)]} {
                puts "ERROR: $file: '$line' names no cell of $::env(DB)"
                exit 1
            }
            lappend ::cells($kind) [$inst getName]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} continue
                if {[$net getName] ni $::change_nets} { lappend ::change_nets [$net getName] }
            }
        }
        close $channel
    }
    gui::show "source [file normalize [info script]]" false
    puts "$::env(PICTURE): [llength $::cells(added)] added, [llength $::cells(resized)] resized and [llength $::cells(moved)] moved cells, [llength $::change_nets] nets"
    exit 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The zoomed frame holds the cells within 200 um (x plus y) of their median
# place; the whole die shows the others too.
set xs {}
set ys {}
foreach kind {added resized moved} {
    foreach name $::cells($kind) {
        set cell [[$block findInst $name] getBBox]
        lappend xs [expr {([$cell xMin] + [$cell xMax]) / 2}]
        lappend ys [expr {([$cell yMin] + [$cell yMax]) / 2}]
    }
}
set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set box ""
foreach x $xs y $ys {
    if {abs($x - $median_x) + abs($y - $median_y) > 200 * $dbu} continue
    if {$box eq ""} {
        set box [list $x $y $x $y]
    } else {
        set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
            [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
    }
}
set margin [expr {30 * $dbu}]
lassign $box x0 y0 x1 y1

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
foreach name $::change_nets {
    select -name $name -type Net -highlight 3
}
# added in group 0, resized in group 1, moved in group 2
foreach kind {added resized moved} group {0 1 2} {
    foreach name $::cells($kind) {
        select -name $name -type Inst -highlight $group
    }
}
gui::fit
save_image -width 600 $::env(PICTURE)
save_image -area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]] -width 800 $::env(ZOOM)
