source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_wide.tcl]
source [file join [file dirname [info script]] pins_common.tcl]

open_stage 2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# range input, west edge, midway up the band
lassign [macro_box {g_bank\[4\].u_bank.u_sram.u_macro}] - - - band_bottom
lassign [macro_box {g_bank\[0\].u_bank.u_sram.u_macro}] - band_top
set middle [expr {($band_bottom + $band_top) / 2}]
constrain left [expr {$middle - 60}] [expr {$middle + 60}] [ports_matching rx_*]

# resampled output, east edge, midway between the weight srams
lassign [macro_box u_weights.u_sram_w1.u_macro] - - - datapath_bottom
lassign [macro_box u_weights.u_sram_w0.u_macro] - datapath_top
set middle [expr {($datapath_bottom + $datapath_top) / 2}]
constrain right [expr {$middle - 80}] [expr {$middle + 80}] [ports_matching az_*]

# ahb-lite slave, north edge over the north-east corner
lassign [macro_box {g_bank\[3\].u_bank.u_sram.u_macro}] - - banks_east
constrain top [expr {$banks_east + 2 * $macro_halo}] [expr {$die_width - 2 * $macro_halo}] [ports_matching h*]

# clocks at the southwest corner, reset and test ports along the west half
constrain bottom 15 35 {clk_dsp clk_fab}
constrain bottom 60 [expr {$die_width / 2}] [concat rst_dsp_n rst_fab_n scan_en scan_mode [ports_matching scan_in*] [ports_matching scan_out*]]

place_and_check_pins

check_macros
check_supplies
check_constraints
save_stage 2_2_pins.odb
