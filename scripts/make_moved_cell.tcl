# A copy of a layout with one ordinary standard cell moved east by one site
# (0.48 um), for the failure test of the base-layer digest check:
#   DB=layout.odb OUT=build/digest-work/moved.odb [CELL=name] openroad -no_init -exit scripts/make_moved_cell.tcl
# Without CELL, the cell is the first by name whose master is a logic cell
# (type CORE, not a tie) and which is no spare. Its wires stay as they are:
# the copy is only for the check, never for routing or sign-off. The script
# prints "moved NAME (MASTER) ..." with the name as OpenDB spells it, which
# the check's FAIL line repeats.
proc stop {message} {
    puts "ERROR: $message"
    exit 1
}
foreach name {DB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set (DB=... OUT=...)" }
}
set database $::env(DB)
set output $::env(OUT)
if {[file normalize $output] eq [file normalize $database]} { stop "OUT is the database itself" }
if {![file exists $database]} { stop "$database does not exist" }

read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CELL)] && $::env(CELL) ne ""} {
    set inst [$block findInst $::env(CELL)]
    if {$inst eq "NULL"} { stop "$database has no instance $::env(CELL)" }
} else {
    set inst NULL
    foreach candidate [lsort [lmap inst [$block getInsts] {$inst getName}]] {
        set master [[$block findInst $candidate] getMaster]
        if {[string match spare_* $candidate] || [$master getType] ne "CORE" || [$master getName] in {sg13g2_tiehi sg13g2_tielo}} continue
        set inst [$block findInst $candidate]
        break
    }
    if {$inst eq "NULL"} { stop "$database has no ordinary standard cell" }
}
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site}] $y
$inst setPlacementStatus $status
puts [format "moved %s (%s) from (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {($x + $site) / double($dbu)}] [expr {$y / double($dbu)}]]
file mkdir [file dirname $output]
write_db $output
