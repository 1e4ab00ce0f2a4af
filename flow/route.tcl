source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set started [clock seconds]
set step $::env(ROUTE_STEP)
set diode sg13g2_antennanp
set setup_gate -0.3
set hold_gate -0.02

proc open_routing {database} {
    open_stage $database
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
    set_propagated_clock [all_clocks]
    corner_rc
    set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
    # Metal2 runs along the cell rows and crowds first, so it carries the
    # largest share of blocked capacity.
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

proc global_routes {report} {
    global_route -congestion_iterations 50 -congestion_report_file $report -verbose
}

proc reroute_moved {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $::backend_dir 5_1_grt_incremental.rpt]
}

if {$step eq "global"} {
    open_routing 4_2_repair.odb
    pin_access
    global_routes [file join $backend_dir 5_1_grt_congestion.rpt]
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -global_routing
    puts [format "after global routing: setup %.3f ns (slow), hold %.3f ns (fast)" [slack_ns slow max] [slack_ns fast min]]

    # repair on routed wires
    # The slew and load margins cover the step from these estimates to
    # extracted wires and antenna diodes. Long nets that detour round the
    # banks came out of extraction with half as much slew again, and a
    # read-capture register's net on the channel bus with 1.6 times the
    # estimated load (339 fF at the slow corner against the cells' 300, at
    # a load margin of 20%).
    repair_design -slew_margin 40 -cap_margin 40
    reroute_moved
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -skip_buffer_removal
    repair_design -slew_margin 40 -cap_margin 40
    repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
    reroute_moved
    estimate_parasitics -global_routing

    # Hold repair moves cells and reroutes their nets, and a write address
    # bit to the banks left the stage at 0.33 pF after it, so loads are
    # repaired once more on the final global routes. The resizer refuses to
    # run after repair_antennas (EST-0104), so this comes first.
    repair_design -slew_margin 40 -cap_margin 40
    reroute_moved
    estimate_parasitics -global_routing

    # antennas
    repair_antennas $diode -iterations 5 -ratio_margin 30
    check_placement
    check_antennas -report_file [file join $backend_dir 5_1_grt_antennas.rpt]
    estimate_parasitics -global_routing

    report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $backend_dir 5_1_grt_setup.rpt]
    report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > [file join $backend_dir 5_1_grt_hold.rpt]
    global_connect
    check_supplies
    check_constraints
    # global_route stops with an error on any overflow, so a record here has none
    record_stage 5_1_grt $started [list overflow 0]

    # Detailed routing takes most of the run, so it starts only from a
    # layout that is close to closing.
    if {[slack_ns slow max] < $setup_gate || [slack_ns fast min] < $hold_gate} {
        save_stage 5_1_grt_failed.odb
        stop [format "setup %.3f ns or hold %.3f ns is too far from closing for detailed routing" [slack_ns slow max] [slack_ns fast min]]
    }
    save_stage 5_1_grt.odb
} elseif {$step eq "detail"} {
    open_routing 5_1_grt.odb
    if {![grt::have_routes]} {
        stop "5_1_grt.odb holds no global routes"
    }
    set drc_report [file join $backend_dir 5_2_route_drc.rpt]
    set arguments [list -output_drc $drc_report -verbose 1 -droute_end_iter 64]
    detailed_route {*}$arguments

    set antennas [repair_routed_antennas $arguments 3 {-ratio_margin 30} [file join $backend_dir 5_2_route_antennas]]

    set markers [detailed_route_num_drvs]
    set unrouted [expr {![design_is_routed]}]

    # The database is written before extraction, which drops the router's
    # patches.
    global_connect
    check_supplies
    save_stage 5_2_route.odb
    read_extracted_parasitics
    set ::clock_tree_built 1
    read_constraints
    record_stage 5_2_route $started [list drc_markers $markers antenna_nets $antennas]
    if {$markers || $antennas || $unrouted} {
        file rename -force [file join $build_dir 5_2_route.odb] [file join $build_dir 5_2_route_failed.odb]
        stop "detailed routing left $markers DRC markers, $antennas antenna violations and [expr {$unrouted ? "unrouted nets" : "no unrouted net"}]"
    }
} elseif {$step eq "extract"} {
    open_stage 5_2_route.odb
    extract_to_spef [file join $platform_dir IHP_rcx_patterns.rules] [file join $build_dir 5_2_route.spef]
} elseif {$step eq "loads"} {
    # Antenna repair adds diodes and reroutes nets after the last load
    # repair of the global step, and the resizer refuses to run after
    # repair_antennas in the same session (EST-0104). One inverter left
    # routing at 302 fF against the slow-corner limit of 300, so slew and
    # load are checked on the extracted layout in a session of its own and
    # repaired there. The margin of 10% covers the spread between this
    # extraction and sign-off's. The hold and load margins of the signed-off
    # layout are taken here as well, on the extracted wires.
    open_routing 5_2_route.odb
    set ::clock_tree_built 1
    estimate_parasitics -placement
    read_scaled_spef [file join $build_dir 5_2_route.spef]
    read_constraints
    set violations [electrical_violations [file join $backend_dir 5_3_loads_before.rpt]]
    puts "loads: $violations slew and load violations on the extracted layout"
    set changed [repair_routed_loads 10]
    set antennas 0
    set markers 0
    if {$changed} {
        set drc_report [file join $backend_dir 5_3_loads_drc.rpt]
        set arguments [list -output_drc $drc_report -verbose 1 -droute_end_iter 64]
        detailed_route {*}$arguments
        set antennas [repair_routed_antennas $arguments 3 {-ratio_margin 30} [file join $backend_dir 5_3_loads_antennas]]
        set markers [detailed_route_num_drvs]
    }
    set unrouted [expr {![design_is_routed]}]
    global_connect
    check_supplies
    save_stage 5_3_loads.odb
    read_extracted_parasitics
    read_constraints
    set violations [electrical_violations [file join $backend_dir 5_3_loads.rpt]]
    set misses [margin_misses]
    record_stage 5_3_loads $started [list changed_cells $changed slew_cap_violations $violations drc_markers $markers antenna_nets $antennas margin_misses [llength $misses]]
    if {$violations || $markers || $antennas || $unrouted || [llength $misses]} {
        file rename -force [file join $build_dir 5_3_loads.odb] [file join $build_dir 5_3_loads_failed.odb]
        puts [join [lrange $misses 0 19] "\n"]
        stop "after load repair: $violations slew and load violations, [llength $misses] margin misses, $markers DRC markers, $antennas antenna violations and [expr {$unrouted ? "unrouted nets" : "no unrouted net"}]"
    }
} else {
    stop "ROUTE_STEP must be global, detail, extract or loads, not $step"
}
