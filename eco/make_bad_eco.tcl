set project_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

set database [setting DB [file join $project_dir build freeport_azr_eco 6_final.odb]]
set out_dir [setting OUT_DIR [file join $project_dir build eco-checks]]
file mkdir $out_dir
if {![file exists $database]} {
    stop "$database does not exist"
}

# first history bank by name, one site to the east
read_db $database
set block [ord::get_db_block]
set bank ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} continue
    if {$bank eq "" || [string compare [$inst getName] [$bank getName]] < 0} {
        set bank $inst
    }
}
if {$bank eq ""} {
    stop "$database holds no history bank"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$bank getLocation] x y
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + $site_width}] $y
$bank setPlacementStatus $status
puts "[$bank getName] moved from x = $x to [expr {$x + $site_width}]"
write_db [file join $out_dir moved_bank.odb]

# the moved bank goes back, and the first Metal5 strap of VDD is removed
$bank setPlacementStatus PLACED
$bank setLocation $x $y
$bank setPlacementStatus $status
set strap ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [$box getWireShapeType] eq "STRIPE"} {
            set strap $box
            break
        }
    }
    if {$strap ne ""} break
}
if {$strap eq ""} {
    stop "$database holds no Metal5 strap of VDD"
}
puts "VDD Metal5 strap [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax] removed"
odb::dbSBox_destroy $strap
write_db [file join $out_dir missing_strap.odb]
