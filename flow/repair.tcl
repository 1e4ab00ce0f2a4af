source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set started [clock seconds]
open_stage 4_1_cts.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
corner_rc
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port budgets
# The constraints were read before any latency was known. Read again with
# the tree built, every port delay counts from the mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts [format "before repair: setup %.3f ns (slow), hold %.3f / %.3f ns (slow / fast)" \
    [slack_ns slow max] [slack_ns slow min] [slack_ns fast min]]

# setup, then hold at both corners
# Setup keeps a margin for the loss seen between placement and global
# routing. Buffers are not removed, because that merges fanouts past the
# limit of eight. Hold keeps 0.1 ns, since 0.05 ns here left 13 ps after
# extraction. Hold buffers carry the prefix hold, by which their share of
# the area is measured.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 10 -skip_buffer_removal
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    stop "$violations placement violations"
}
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $backend_dir 4_2_repair_setup.rpt]
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > [file join $backend_dir 4_2_repair_hold.rpt]

global_connect
check_supplies
check_macros
check_constraints
record_stage 4_2_repair $started
save_stage 4_2_repair.odb
