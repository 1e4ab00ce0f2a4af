source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_wide.tcl]
source [file join [file dirname [info script]] floorplan_start.tcl]

# history banks
# two rows of four with their pins facing the band between them: banks 0 to
# 3 upright (R0) under the north keep-out, banks 4 to 7 flipped (MX) above
# the south band. Neighbours stand so close that their keep-outs touch and
# no rows are left between them
set bank_master_db [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_db getHeight]) / $dbu}]
set north_y [down [expr {$core_height - $macro_halo - $bank_height}] $row_height]
set south_y [up [expr {$south_band + $macro_halo}] $row_height]
set bank_x {}
set x $macro_halo
foreach column {0 1 2 3} {
    lappend bank_x [up $x $site_width]
    set x [expr {[lindex $bank_x end] + $bank_width + $bank_gap}]
}
foreach bank $banks slot {0 1 2 3 4 5 6 7} {
    if {$slot < 4} {
        place $bank [lindex $bank_x $slot] $north_y R0
    } else {
        place $bank [lindex $bank_x [expr {$slot - 4}]] $south_y MX
    }
}
set band [expr {$north_y - $south_y - $bank_height}]

# weight srams
# both under the east pair of banks and beyond their pin strips, W0 at the
# top of the band with its pins down and W1 at the bottom flipped (pins up)
set weight_master_db [[lindex $weights 0] getMaster]
set weight_width [expr {double([$weight_master_db getWidth]) / $dbu}]
set weight_height [expr {double([$weight_master_db getHeight]) / $dbu}]
set east_middle [expr {([lindex $bank_x 2] + [lindex $bank_x 3] + $bank_width) / 2}]
set weight_x [up [expr {$east_middle - $weight_width / 2}] $site_width]
set w0_y [down [expr {$north_y - 2 * $macro_halo - $pin_strip - $weight_height}] $row_height]
set w1_y [up [expr {$south_y + $bank_height + 2 * $macro_halo + $pin_strip}] $row_height]
place [lindex $weights 0] $weight_x $w0_y R0
place [lindex $weights 1] $weight_x $w1_y MX
set mac_height [expr {$w0_y - $w1_y - $weight_height - 2 * $macro_halo}]
if {$mac_height < 250} {
    stop [format "%.0f um remain between the weight SRAMs, too little for the multiply-accumulate array" $mac_height]
}

keep_out [concat $banks $weights]

check_macros
check_supplies
puts [format "band %.0f um between the pin edges, %.0f um between the weight SRAMs, north-east corner %.0f x %.0f um" \
    $band $mac_height [expr {$core_width - [lindex $bank_x 3] - $bank_width - $macro_halo}] \
    [expr {$core_height - $north_y + $macro_halo}]]
report_floorplan

check_constraints
save_stage 2_1_floorplan.odb
