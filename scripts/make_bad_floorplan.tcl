set project_dir [file normalize [file join [file dirname [info script]] ..]]
set stages [file join $project_dir [expr {[info exists ::env(STAGES)] ? $::env(STAGES) : {build/freeport_azr}}]]

# turn the lowest bank upright, so its pins face the south band
read_db [file join $stages 3_2_dplace.odb]
set lowest ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {g_bank*.u_macro} [$inst getName]]} continue
    if {$lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin] || ([[$inst getBBox] yMin] == [[$lowest getBBox] yMin] && [[$inst getBBox] xMin] < [[$lowest getBBox] xMin])} {
        set lowest $inst
    }
}
lassign [$lowest getLocation] x y
$lowest setPlacementStatus PLACED
$lowest setOrient R0
$lowest setLocation $x $y
$lowest setPlacementStatus FIRM
puts "[$lowest getName] turned to R0"
write_db [file join $stages bad_orientation.odb]
