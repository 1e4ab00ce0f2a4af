# The placed layout with its units highlighted by colour, the signal wires
# hidden. Display controls work only in the GUI, so the script opens the
# database and then runs itself again inside a hidden GUI.
set units {
    u_regfile.*  "AHB slave and register file"
    u_taps.*     "tap selector"
    u_mac.*      "multiply-accumulate array"
    u_sequencer.* "line sequencer"
    u_mask.*     "mask generator"
    u_writer.*   "pulse writer"
    u_output.*   "output buffer"
    spare_*      "spare clusters"
}
if {![gui::enabled]} {
    read_db $::env(DB)
    set block [ord::get_db_block]
    set counts {}
    foreach {pattern unit} $units {
        set count 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} { incr count }
        }
        if {$count == 0} {
            puts "ERROR: $::env(DB) has no instance named $pattern"
            exit 1
        }
        lappend counts "$unit $count"
    }
    gui::show "source [file normalize [info script]]" false
    puts "$::env(PICTURE): [join $counts {, }]"
    exit 0
}

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
set group 0
foreach {pattern unit} $units {
    select -name $pattern -type Inst -highlight $group
    incr group
}
save_image -width 600 $::env(PICTURE)
