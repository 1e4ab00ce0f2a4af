# The layout with the spare clusters highlighted, and the other cells and the
# signal wires hidden. Display controls work only in the GUI, so the script
# opens the database and then runs itself again inside a hidden GUI.
if {![gui::enabled]} {
    read_db $::env(DB)
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { incr count }
    }
    if {$count == 0} {
        puts "ERROR: $::env(DB) has no spare cells"
        exit 1
    }
    gui::show "source [file normalize [info script]]" false
    puts "$::env(PICTURE): $count spare cells highlighted"
    exit 0
}

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
select -name "spare_*" -type Inst -highlight 0
save_image -width 600 $::env(PICTURE)
