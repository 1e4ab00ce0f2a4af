source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage 2_3_scan.odb
set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# the TopMetal1 straps are the block's supply pins; TopMetal2 belongs to the chip, so there is no ring
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 straps run midway between two rails, so the rails' via stacks up to
# TopMetal1 pass beside them; over a rail or wider than 1 um they block them
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -offset [expr {4.5 * 3.78 - $metal5_width / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -spacing [expr {$topmetal1_pair - $topmetal1_width}] -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# the stripe pitch is below the 38.8 um of the shortest VDD! pin, so every pin shape gets a via
define_pdn_grid -name srams -macro -cells [list $bank_master $weight_master] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# cells are not placed yet, so only the grid and the macros are checked
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
check_supplies
check_macros
check_constraints
save_stage 2_4_pdn.odb
