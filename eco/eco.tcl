set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set weight_master RM_IHPSG13_1P_256x48_c2_bm_bist

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

set step [setting ECO_STEP ""]
set frozen_dir [file normalize [setting FROZEN_DIR [file join $project_dir build freeport_azr]]]
set kit_dir [file normalize [setting KIT_DIR [file join $project_dir build kit]]]
set build_dir [file join $project_dir build freeport_azr_eco]
set report_dir [file join $build_dir reports]
file mkdir $build_dir $report_dir

source [file join $project_dir flow backend.tcl]
set backend_dir $report_dir

# Banned masters and their one-for-one replacements. The delay cells were
# hold buffers, so each becomes the smallest buffer left in the kit and hold
# is repaired again.
set replacement {
    sg13g2_buf_1 sg13g2_buf_2
    sg13g2_inv_1 sg13g2_inv_2
    sg13g2_mux2_1 sg13g2_mux2_2
    sg13g2_dlygate4sd1_1 sg13g2_buf_2
    sg13g2_dlygate4sd2_1 sg13g2_buf_2
    sg13g2_dlygate4sd3_1 sg13g2_buf_2
}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set diode sg13g2_antennanp

proc eco_file {name} {
    return [file join $::build_dir $name]
}

proc read_kit {} {
    read_lef [file join $::kit_dir lef sg13g2_tech.lef]
    read_lef [file join $::kit_dir lef sg13g2_stdcell.lef]
    foreach master [list $::bank_master $::weight_master] {
        read_lef [file join $::sram_dir lef $master.lef]
    }
}

proc read_views {} {
    define_corners slow fast
    read_liberty -corner slow [file join $::kit_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]
    read_liberty -corner fast [file join $::kit_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib]
    foreach master [list $::bank_master $::weight_master] {
        read_liberty -corner slow [file join $::sram_dir lib ${master}_slow_1p08V_125C.lib]
        read_liberty -corner fast [file join $::sram_dir lib ${master}_fast_1p32V_m55C.lib]
    }
}

# any warning while reading is a name that matches nothing or a dropped command
proc read_constraints {} {
    tee -variable messages [list read_sdc [file join $::project_dir constraints flow.sdc]]
    # the spare clock gates' enables are tied low and taken as 1 by the constraints
    regsub -all -line {^\[WARNING STA-1521\] .* on pin spare_gate_\d+/GATE\.$} $messages {} messages
    if {[regexp {WARNING|ERROR|Error} $messages]} {
        stop "constraints/flow.sdc reads with warnings"
    }
}

# corner_rc and read_extracted_parasitics of the flow take the layer RC and
# extraction rules from the platform folder, so they are pointed at the kit
proc use_kit_rc {} {
    set ::platform_dir $::kit_dir
    corner_rc
    set ::platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
}

# the tree is built, so port budgets count from the propagated clock arrivals
proc timing_setup {} {
    read_constraints
    set_dont_use $::dont_use
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_constraints
    use_kit_rc
    routing_settings
}

proc open_eco {database} {
    read_views
    read_db [eco_file $database]
    timing_setup
}

proc routing_settings {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
            }
        }
    }
    if {$open} {
        stop "$open supply pins are not connected"
    }
}

proc check_legal {} {
    set violations [check_placement -verbose]
    if {$violations ne "" && $violations != 0} {
        stop "$violations placement violations"
    }
}

proc is_physical {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

# The frozen wires extracted with the kit's rules, scaled for each corner as
# in the flow. With wired_only, nets that have lost their wires are left to
# the global-route estimate.
proc frozen_parasitics {{wired_only 0}} {
    set keep {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            dict set keep [string map {\\ {}} [$net getName]] 1
        }
    }
    set channel [open [eco_file 0_frozen.spef]]
    set lines {}
    set names {}
    set skip 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names $index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
            set skip [expr {$wired_only && ![dict exists $keep [dict get $names $index]]}]
        }
        if {!$skip} { lappend lines $line }
        if {$line eq "*END"} { set skip 0 }
    }
    close $channel
    set text [join $lines "\n"]
    foreach corner [sta::scenes] {
        set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
        set scaled [file join $::report_dir frozen_$corner.spef]
        set channel [open $scaled w]
        puts $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $scaled
    }
    # port budgets count from the clock arrivals on these wires
    read_constraints
}

# Nets without wires take the global-route estimate and the others their
# extraction.
proc routed_view {} {
    estimate_parasitics -global_routing
    frozen_parasitics 1
}

# Repair sees every net with its frozen extraction, and the nets that the
# resizer changes are estimated from placement. The nets of swapped cells
# follow their frozen routes more closely than their global-route estimates
# do. Against extraction after routing, the estimates read setup 0.8 ns too
# good and hold 0.1 ns too bad, the frozen wires both 0.02 to 0.16 ns too
# good. Nets that keep their wires have no global routes that the resizer
# could build an estimate from (RSZ-0074).
proc repair_view {} {
    estimate_parasitics -placement
    frozen_parasitics
}

proc extracted_view {} {
    set ::platform_dir $::kit_dir
    read_extracted_parasitics
    set ::platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
    read_constraints
}

proc timing_reports {stage} {
    report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $::report_dir ${stage}_setup.rpt]
    report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > [file join $::report_dir ${stage}_hold.rpt]
    report_check_types -max_slew -max_capacitance -violators -digits 3 > [file join $::report_dir ${stage}_electrical.rpt]
}

proc timing_line {label} {
    puts [format "%s: setup %.3f ns (slow), %.3f ns (fast), hold %.3f ns (fast), %.3f ns (slow), setup tns %.2f ns" $label \
        [slack_ns slow max] [slack_ns fast max] [slack_ns fast min] [slack_ns slow min] [tns_ns slow max]]
}

if {$step eq "extract"} {
    # The frozen wires are extracted with the new rules, so that repair sees
    # the nets that keep their wires as sign-off will.
    read_db [file join $frozen_dir 6_final.odb]
    extract_to_spef [file join $kit_dir IHP_rcx_patterns.rules] [eco_file 0_frozen.spef]
} elseif {$step eq "export"} {
    # The swap and its legalization are made on the frozen database, in the
    # installed kit, whose replacement cells are those of the restricted kit.
    # Only a database read from disk gives the global router its routes for
    # incremental rerouting, and the new kit's database can only be built
    # from a DEF, so the result travels as DEF and guides.
    read_db [file join $frozen_dir 6_final.odb]
    routing_settings
    set block [ord::get_db_block]
    remove_fillers

    set swapped {}
    set before {}
    set channel [open [eco_file 0_swapped.txt] w]
    global_route -start_incremental
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $replacement $name]} continue
        set target [dict get $replacement $name]
        if {![$inst swapMaster [[ord::get_db] findMaster $target]]} {
            stop "[db_name $inst] cannot take $target in place of $name"
        }
        dict incr swapped "$name $target"
        dict set before $inst [$inst getLocation]
        puts $channel "[$inst getName] $name $target"
    }
    close $channel
    dict for {pair count} $swapped {
        puts "swap: [lindex $pair 0] to [lindex $pair 1] $count"
    }

    # legalization of the wider replacements
    legalize [dict keys $before]
    global_route -end_incremental -congestion_report_file [file join $report_dir 1_swap_congestion.rpt]
    check_legal
    set moved 0
    dict for {inst location} $before {
        if {[$inst getLocation] ne $location} { incr moved }
    }
    puts "swap: [dict size $before] cells swapped, $moved moved to legal sites"

    # every replacement has other pin shapes, so each of its nets is routed again
    set nets [signal_nets_of [dict keys $before]]
    unroute $nets
    puts "swap: wires of [llength $nets] nets removed"
    check_guides
    write_def [eco_file 0_swapped.def]
    write_guides [eco_file 0_swapped.guide]
} elseif {$step eq "swap"} {
    set started [clock seconds]
    read_kit
    read_def [eco_file 0_swapped.def]
    read_views
    timing_setup
    global_connections
    protect_spares
    read_guides [eco_file 0_swapped.guide]
    check_guides
    check_legal

    frozen_parasitics
    timing_line "after the swap"
    timing_reports 1_swap
    check_supplies
    record_stage 1_swap $started
    write_db [eco_file 1_swap.odb]
} elseif {$step eq "repair"} {
    set started [clock seconds]
    open_eco 1_swap.odb
    set block [ord::get_db_block]
    repair_view
    timing_line "before repair"
    global_route -start_incremental

    # repair
    # The margins cover the step from these estimates to extracted wires,
    # which cost a rerouted hrdata path 0.16 ns of setup.
    set guarded [diode_fanout_nets]
    puts "repair: [llength $guarded] nets over the fanout limit only by their diodes"
    if {[llength $guarded]} { set_dont_touch $guarded }
    set before [masters]
    repair_design -slew_margin 20 -cap_margin 20
    if {[llength $guarded]} { unset_dont_touch $guarded }
    timing_line "after repair_design"
    repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 10 -skip_buffer_removal
    timing_line "after setup repair"
    # clock pin slew
    # The limit of 150 ps holds at the typical corner, where clock pins read
    # about 0.84 times their slow-corner slew. A register that the tree left
    # on a long branch net gets a buffer of its own beside it.
    set slew_limit 0.17
    set slow_pins 0
    foreach pin [get_pins -quiet -hierarchical */CLK] {
        if {[get_property $pin slew_max] <= $slew_limit} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [centre_of $inst] x y
        incr slow_pins
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list $x $y] -buffer_name clock_slew_$slow_pins -net_name clock_slew
    }
    foreach net [$block getNets] {
        if {[string match clock_slew* [$net getName]]} { $net setSigType CLOCK }
    }
    puts "repair: $slow_pins clock pins buffered for slew"

    # Hold comes after the clock pin buffers, which move the arrival of the
    # registers behind them. Repaired before them, the AHB inputs lost their
    # margin to 1 ps in release 1.2.
    repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
    timing_line "after hold repair"

    set changed {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        if {![dict exists $before $inst]} {
            incr added
        } elseif {[dict get $before $inst] ne [[$inst getMaster] getName]} {
            incr resized
        } else {
            continue
        }
        lappend changed $inst
    }
    puts "repair: $added cells added, $resized resized, [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}] removed"
    set places {}
    foreach inst [$block getInsts] { dict set places $inst [$inst getLocation] }
    legalize $changed
    global_route -end_incremental -congestion_report_file [file join $report_dir 2_repair_congestion.rpt]
    check_legal
    set moved {}
    foreach inst [$block getInsts] {
        if {[dict exists $places $inst] && [dict get $places $inst] ne [$inst getLocation]} { lappend moved $inst }
    }
    set nets [signal_nets_of [concat $changed $moved]]
    puts "repair: [llength $moved] cells moved, wires of [unroute $nets] nets removed"
    check_guides
    global_connect
    check_supplies

    # timing at global route
    routed_view
    timing_line "at global route"
    timing_reports 2_repair
    record_stage 2_repair $started [list added $added resized $resized]
    write_db [eco_file 2_repair.odb]
} elseif {$step eq "route"} {
    set started [clock seconds]
    open_eco 2_repair.odb
    set block [ord::get_db_block]
    set unrouted_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted_nets
        }
    }
    puts "route: $unrouted_nets nets to route"

    # Nets without wires are routed along their guides. The others keep
    # their wires unless the router needs the room.
    set drc_report [file join $report_dir 3_route_drc.rpt]
    set arguments [list -output_drc $drc_report -verbose 1 -droute_end_iter 64]
    detailed_route {*}$arguments

    # Diode rounds beyond the third cured nothing here. One net into a mux
    # input kept its Metal2 ratio of 358 through eight rounds, since the
    # router joined each new diode above the long run.
    set antennas [repair_routed_antennas $arguments 3 {} [file join $report_dir 3_route_antennas]]
    set markers [detailed_route_num_drvs]
    set unrouted [expr {![design_is_routed]}]

    # the database is written before extraction, which drops the router's patches
    global_connect
    check_supplies
    write_db [eco_file 3_route.odb]
    extracted_view
    timing_line "after detailed routing, extracted"
    timing_reports 3_route
    record_stage 3_route $started [list drc_markers $markers antenna_nets $antennas]
    if {$markers || $antennas || $unrouted} {
        file rename -force [eco_file 3_route.odb] [eco_file 3_route_failed.odb]
        stop "detailed routing left $markers DRC markers, $antennas antenna violations and [expr {$unrouted ? "unrouted nets" : "no unrouted net"}]"
    }
} elseif {$step eq "extract_route"} {
    open_eco 3_route.odb
    extract_to_spef [file join $kit_dir IHP_rcx_patterns.rules] [eco_file 3_route.spef]
} elseif {$step eq "loads"} {
    # slew and load on the extracted layout, as in the frozen flow's last
    # routing step
    set started [clock seconds]
    open_eco 3_route.odb
    estimate_parasitics -placement
    read_scaled_spef [eco_file 3_route.spef]
    read_constraints
    set violations [electrical_violations [file join $report_dir 4_loads_before.rpt]]
    puts "loads: $violations slew and load violations on the extracted layout"
    set changed [repair_routed_loads 10]
    set antennas 0
    set markers 0
    if {$changed} {
        set arguments [list -output_drc [file join $report_dir 4_loads_drc.rpt] -verbose 1 -droute_end_iter 64]
        detailed_route {*}$arguments
        set antennas [repair_routed_antennas $arguments 3 {} [file join $report_dir 4_loads_antennas]]
        set markers [detailed_route_num_drvs]
    }
    set unrouted [expr {![design_is_routed]}]
    global_connect
    check_supplies
    write_db [eco_file 4_loads.odb]
    extracted_view
    timing_line "after load repair, extracted"
    set violations [electrical_violations [file join $report_dir 4_loads.rpt]]
    set misses [margin_misses]
    record_stage 4_loads $started [list changed_cells $changed slew_cap_violations $violations drc_markers $markers antenna_nets $antennas margin_misses [llength $misses]]
    if {$violations || $markers || $antennas || $unrouted || [llength $misses]} {
        file rename -force [eco_file 4_loads.odb] [eco_file 4_loads_failed.odb]
        puts [join [lrange $misses 0 19] "\n"]
        stop "after load repair: $violations slew and load violations, [llength $misses] margin misses, $markers DRC markers, $antennas antenna violations and [expr {$unrouted ? "unrouted nets" : "no unrouted net"}]"
    }
} elseif {$step eq "final"} {
    set started [clock seconds]
    open_eco 4_loads.odb
    set block [ord::get_db_block]

    # fill
    # plain fill only, as in the frozen layout
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_legal
    global_connect
    check_supplies
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr macros
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop "macro [db_name $inst] is not fixed"
        }
    }
    if {$macros != 10} {
        stop "found $macros macros, expected 10"
    }

    # scan chains
    # the chains must keep the order that the flush simulation reads
    set channel [open [file join $frozen_dir scan_chains.txt]]
    set written {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) } $line -> index]} {
            dict set written $index {}
        } elseif {$line ne ""} {
            dict lappend written $index $line
        }
    }
    close $channel
    set chains [trace_chains]
    foreach chain $chains {
        lassign $chain index flops
        if {![dict exists $written $index] || [lmap flop $flops {db_name $flop}] ne [dict get $written $index]} {
            stop "chain $index of the layout differs from scan_chains.txt"
        }
        puts "chain $index: [llength $flops] flops as written"
    }
    if {[llength $chains] != [dict size $written]} {
        stop "scan_chains.txt lists [dict size $written] chains, the layout has [llength $chains]"
    }

    # views
    check_unique_names
    write_db [eco_file 6_final.odb]
    write_def [eco_file 6_final.def]
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[is_physical $master]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [eco_file 6_final.v]

    # gds
    # KLayout reads the LEF paths of the technology file relative to the
    # DEF's folder and streams a via it cannot find as an empty cell, so the
    # technology file is written for that folder and the vias are counted.
    set klayout_dir [file join $report_dir klayout]
    file mkdir $klayout_dir
    set lefs [list [file join $kit_dir lef sg13g2_tech.lef] [file join $kit_dir lef sg13g2_stdcell.lef]]
    set gds [list [file join $platform_dir gds sg13g2_stdcell.gds]]
    foreach master [list $bank_master $weight_master] {
        lappend lefs [file join $sram_dir lef $master.lef]
        lappend gds [file join $sram_dir gds $master.gds]
    }
    set technology [file join $klayout_dir freeport_azr.lyt]
    exec python3 [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
        --template [file join $platform_dir sg13g2.lyt] --output $technology \
        --lef-files {*}$lefs --reference-dir $build_dir --map-files [file join $platform_dir sg13g2.map]
    set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
    set stream_log [file join $report_dir 6_gds.log]
    if {[catch {exec klayout -zz -rd design_name=[$block getName] -rd in_def=[eco_file 6_final.def] \
            -rd in_files=[join $gds " "] -rd seal_file= -rd out_file=[eco_file 6_final.gds] \
            -rd tech_file=$technology -rd layer_map= -r [file join $::env(FLOW_HOME) util def2stream.py] >& $stream_log} message]} {
        stop "streaming the GDS failed, see $stream_log: $message"
    }
    set counter [file join $klayout_dir via_cells.py]
    set channel [open $counter w]
    puts $channel {import pya
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
counts = {}
for inst in top.each_inst():
    cell = inst.cell
    if not cell.name.startswith("VIA_"):
        continue
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + inst.size()
for (layer, datatype), count in sorted(counts.items()):
    print("VIAS %d %d %d" % (layer, datatype, count))
}
    close $channel
    set found {}
    foreach line [split [exec klayout -b -rd gds=[eco_file 6_final.gds] -r $counter] "\n"] {
        if {[regexp {^VIAS (\d+) (\d+) (\d+)$} $line -> layer datatype count]} {
            dict set found $layer $count
        }
    }
    foreach {name layer} {Via1 19 Via2 29 Via3 49 Via4 66 TopVia1 125} {
        if {![dict exists $found $layer]} {
            stop "the GDS holds no $name of the routing"
        }
        puts "gds: [dict get $found $layer] placements of $name cells"
    }

    # timing on extracted wires
    extracted_view
    timing_line "final, extracted"
    timing_reports 6_final
    set channel [open [file join $report_dir 6_final_electrical.rpt]]
    set violations [regexp -all {VIOLATED} [read $channel]]
    close $channel

    # Antenna diodes count as loads in the timer, but not against the fanout
    # limit of eight.
    set overloaded 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set loads [llength [$net getBTerms]]
        foreach load [loads_of $net] {
            if {[[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr loads }
        }
        if {$loads > 8} {
            puts "fanout $loads on [$net getName]"
            incr overloaded
        }
    }
    record_stage 6_final $started [list slew_cap_violations $violations fanout_violations $overloaded]
} else {
    stop "ECO_STEP must be extract, export, swap, repair, route, extract_route, loads or final, not '$step'"
}
