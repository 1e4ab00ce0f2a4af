source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] spares.tcl]

open_stage 2_4_pdn.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# port buffers
buffer_ports

# read-capture registers
# only about 1.3 ns remain after the SRAM's clock to output, so the flop that
# takes each A_DOUT bit is fixed under its pin, in one of the two rows beyond
# the keep-out, while the rest is placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set captured {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni [list $bank_master $weight_master]} continue
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] - bit]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set flops {}
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
                lappend flops [$load getInst]
            }
        }
        if {[llength $flops] != 1} {
            puts "WARNING: [$macro getName]/A_DOUT\[$bit\] drives [llength $flops] registers, left to the placer"
            continue
        }
        set flop [lindex $flops 0]
        set pin [$iterm getBBox]
        set width [[$flop getMaster] getWidth]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set step [expr {$bit % 2}]
        if {$pins_up} {
            set row [expr {([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height + $step}]
        } else {
            set row [expr {([$box yMin] - $halo - [$core yMin]) / $row_height - 1 - $step}]
        }
        $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $flop setLocation $x [expr {[$core yMin] + $row * $row_height}]
        $flop setPlacementStatus FIRM
        lappend captured $flop
    }
}
puts "read-capture registers fixed: [llength $captured]"

# global placement
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# The wide derivative's band leaves the capture registers room to drift
# toward their read buses in detailed placement, so they stay fixed there.
if {$level ne "freeport_azr_wide"} {
    foreach flop $captured {
        $flop setPlacementStatus PLACED
    }
}

# spare field
# created on the global placement, so the cells under each cluster move
# aside in legalization
create_spare_field

# electrical repair
estimate_parasitics -placement
repair_design
global_connect

check_supplies
check_macros
check_constraints
report_stage 3_1_gplace
save_stage 3_1_gplace.odb
