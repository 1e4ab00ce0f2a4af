set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database [file join $project_dir $::env(DB)]
set output [file join $project_dir $::env(BAD_DB)]

# one spare moved by four sites, and one spare output driving another
# spare's input
read_db $database
set block [ord::get_db_block]
set moved [$block findInst spare_0_nand2_0]
set driver [$block findInst spare_1_inv_0]
set load [$block findInst spare_1_inv_1]
if {$moved eq "NULL" || $driver eq "NULL" || $load eq "NULL"} {
    puts "ERROR: $database has no spare field"
    exit 1
}
foreach iterm [$moved getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 4 * round(0.48 * [$block getDbUnitsPerMicron])}] $y
$moved setPlacementStatus FIRM

foreach inst [list $driver $load] { $inst setDoNotTouch 0 }
[[$load findITerm A] getNet] setDoNotTouch 0
set net [odb::dbNet_create $block bad_spare_net]
[$driver findITerm Y] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net
puts "spare_0_nand2_0 moved, spare_1_inv_0/Y drives spare_1_inv_1/A"
write_db $output
