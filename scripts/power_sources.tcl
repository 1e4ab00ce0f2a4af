# feed points of the supply nets for the static drop analysis in sign-off.
# the chip's TopMetal2 straps run east-west across the block every
# $feed_pitch um and join each TopMetal1 strap of the block where they cross.
# writes signoff/power_sources.toml, which the sign-off configuration includes.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : [file join $project_dir build freeport_azr 2_4_pdn.odb]}]
set output [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : [file join $project_dir signoff power_sources.toml]}]
set feed_pitch 100.8

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

set channel [open $output w]
puts $channel "# written by scripts/power_sources.tcl from the power grid; do not edit"
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
    set points [dict create]
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box getDY] <= [$box getDX]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set low [expr {double([$box yMin]) / $dbu}]
            set high [expr {double([$box yMax]) / $dbu}]
            for {set y [expr {$bottom + $feed_pitch / 2}]} {$y < $top} {set y [expr {$y + $feed_pitch}]} {
                if {$y < $low || $y > $high} continue
                dict set points [format {["TopMetal1", %.2f, %.2f]} $x $y] 1
            }
        }
    }
    if {[dict size $points] == 0} {
        puts "ERROR: no TopMetal1 strap on $net_name"
        exit 1
    }
    puts $channel "sources.$net_name = \[\n    [join [dict keys $points] ",\n    "]\n\]"
    puts "$net_name: [dict size $points] feed points"
}
close $channel
