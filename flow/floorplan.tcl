source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] floorplan_start.tcl]

# history banks
# two columns of four, counting up from the south band: row 4 (MX, pins up),
# channel B, row 3, the backs of rows 3 and 2, row 2 (MX), channel A, row 1.
# positions round up to the row grid, so no channel or gap comes out narrower
set bank_master_db [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_db getHeight]) / $dbu}]
set column_x [list $west_column [up [expr {$west_column + $bank_width + $column_gap}] $site_width]]
set row4_y [up [expr {$south_band + $macro_halo}] $row_height]
set row3_y [up [expr {$row4_y + $bank_height + $channel}] $row_height]
set row2_y [up [expr {$row3_y + $bank_height + $back_gap}] $row_height]
set row1_y [up [expr {$row2_y + $bank_height + $channel}] $row_height]
set bank_rows [list [list $row1_y R0] [list $row2_y MX] [list $row3_y R0] [list $row4_y MX]]
foreach bank $banks slot {0 1 2 3 4 5 6 7} {
    set pair [expr {$slot / 4}]
    set column [expr {($slot / 2) % 2}]
    lassign [lindex $bank_rows [expr {2 * $pair + $slot % 2}]] y orient
    place $bank [lindex $column_x $column] $y $orient
}
set north_band [expr {$core_height - $row1_y - $bank_height - $macro_halo}]
if {$north_band < 100} {
    stop [format "the north band is %.0f um high, the outline is too small for the bank stack" $north_band]
}

# weight srams
# W0 along the top of the datapath region, W1 along the bottom flipped (pins up)
set weight_master_db [[lindex $weights 0] getMaster]
set weight_width [expr {double([$weight_master_db getWidth]) / $dbu}]
set weight_height [expr {double([$weight_master_db getHeight]) / $dbu}]
set datapath_x [expr {[lindex $column_x 1] + $bank_width + $column_gap}]
set datapath_width [expr {$core_width - $datapath_x}]
if {$datapath_width < $weight_width + 2 * $macro_halo} {
    stop [format "the datapath region is %.0f um wide, too narrow for a weight SRAM" $datapath_width]
}
set weight_x [up [expr {$datapath_x + ($datapath_width - $weight_width) / 2}] $site_width]
place [lindex $weights 0] $weight_x [expr {$core_height - $weight_height}] R0
place [lindex $weights 1] $weight_x 0 MX

keep_out [concat $banks $weights]

# column gaps
# rows between the columns beside a bank are reachable only from the channel
# ends, so they are removed and the gap is left to vertical routing
proc cut_rows_in {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} continue
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        odb::dbRow_destroy $row
        set left [expr {($x1 - $x) / $step}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient $direction $left $step
        }
        set start [expr {$x + (($x2 - $x + $step - 1) / $step) * $step}]
        set right [expr {([$box xMax] - $start) / $step}]
        if {$right > 0} {
            odb::dbRow_create $block ${name}_e $site $start $y $orient $direction $right $step
        }
    }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach slot {0 1 4 5} {
    set west [[lindex $banks $slot] getBBox]
    set east [[lindex $banks [expr {$slot + 2}]] getBBox]
    cut_rows_in [$west xMax] [expr {[$west yMin] - $halo}] [$east xMin] [expr {[$west yMax] + $halo}]
}

check_macros
check_supplies
puts [format "north band %.0f um, datapath region from x = %.0f um" $north_band [expr {$core_margin_x + $datapath_x}]]
report_floorplan

check_constraints
save_stage 2_1_floorplan.odb
