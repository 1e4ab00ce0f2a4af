# The layout of a metal level with the fix's spares (the list in USED) and
# the signal nets on their pins highlighted, the other cells and wires
# hidden. Display controls work only in the GUI, so the script opens the
# database and then runs itself again inside a hidden GUI.
if {![gui::enabled]} {
    read_db $::env(DB)
    set block [ord::get_db_block]
    set ::fix_cells {}
    set ::fix_nets {}
    set channel [open $::env(USED)]
    foreach line [split [read $channel] "\n"] {
        regsub {#.*$} $line {} line
        if {![llength $line]} continue
        set inst [$block findInst [lindex $line 0]]
        if {$inst eq "NULL"} {
            puts "ERROR: $::env(DB) has no [lindex $line 0]"
            exit 1
        }
        lappend ::fix_cells [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getName] ni $::fix_nets} { lappend ::fix_nets [$net getName] }
        }
    }
    close $channel
    gui::show "source [file normalize [info script]]" false
    puts "$::env(PICTURE): [llength $::fix_cells] used spares and [llength $::fix_nets] nets highlighted"
    exit 0
}

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
foreach name $::fix_nets {
    select -name $name -type Net -highlight 1
}
foreach name $::fix_cells {
    select -name $name -type Inst -highlight 0
}
save_image -width 600 $::env(PICTURE)
