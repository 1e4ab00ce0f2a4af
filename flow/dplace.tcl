source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

open_stage 3_1_gplace.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# legalization
detailed_placement
improve_placement
optimize_mirroring

# setup repair
# the placer's buffering leaves chains of buf_1 on wide decodes (the AHB read
# mux), so setup is repaired once with a small margin and legalized again
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
global_connect

set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    stop "$violations placement violations"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_supplies
check_macros
check_constraints
report_stage 3_2_dplace
save_stage 3_2_dplace.odb
