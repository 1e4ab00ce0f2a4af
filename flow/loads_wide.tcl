source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set started [clock seconds]
set diode sg13g2_antennanp

# The derivative's multiply-accumulate array spreads over both sides of W1,
# and its adder-tree nets that cross from the pin strip below W1 to the
# array above it run round the macro. Extraction gave such nets 0.10 to
# 0.15 pF, where the repairs had judged them on global routes, and a
# single-drive cell behind each took 1.1 to 2.1 ns, which left setup at
# -0.83 ns after detailed routing. On the extracted wires, the driver of
# every output over 30% of its Liberty limit on a path short of the margin
# is sized up until its load is within that share, and a cell without a
# larger size gets a buffer beside it. So does a signal driver over the load
# margin that has no larger size (a nor2_2 at 94% in the first pass). The
# changed nets are routed again once, with those of the other levels' load
# and hold repair.
set setup_margin 0.05
set drive_share 0.3

open_stage 5_2_route.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
corner_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set ::clock_tree_built 1
estimate_parasitics -placement
read_scaled_spef [file join $build_dir 5_2_route.spef]
read_constraints
set violations [electrical_violations [file join $backend_dir 5_3_loads_before.rpt]]
puts [format "loads: %d slew and load violations, setup %.3f ns (slow), hold %.3f ns (fast) on the extracted layout" \
    $violations [slack_ns slow max] [slack_ns fast min]]

# the other levels' load and hold repair
# It comes first, since the resizer stops on its parasitics once a cell has
# been swapped (EST-0104). The stages below are changed in the database.
set repaired [repair_routed_loads 10]

# slow stages
set limits [liberty_load_limits]
set scene [sta::find_scene slow]
set slow_stages {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_property [$pin instance] ref_name]
        regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} port
        if {![dict exists $limits $cell/$port]} continue
        set load [[$pin net] capacitance $scene max]
        if {$load > $drive_share * [dict get $limits $cell/$port]} {
            dict set slow_stages [get_full_name $pin] [list $cell $port $load $drive_share]
        }
    }
}
foreach item [loads_over $load_share] {
    lassign $item ratio name cell
    if {[dict exists $slow_stages $name]} continue
    set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    regsub {\[\d+\]$} [get_property [get_pins $name] lib_pin_name] {} port
    dict set slow_stages $name [list $cell $port [expr {$ratio * [dict get $limits $cell/$port]}] $load_share]
}
puts "loads: [dict size $slow_stages] slow or overloaded stages"

set block [ord::get_db_block]
set before [masters]
set places {}
foreach inst [$block getInsts] { dict set places $inst [$inst getLocation] }
global_route -start_incremental
set buffered 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
dict for {name stage} $slow_stages {
    lassign $stage cell port load share
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isDoNotTouch]} continue
    set chosen ""
    if {[regexp {^(.*_)(\d+)$} $cell -> family drive]} {
        foreach larger [list [expr {$drive * 2}] [expr {$drive * 4}]] {
            if {![dict exists $limits $family$larger/$port] || [llength [get_lib_cells -quiet */$family$larger]] == 0} continue
            if {[[ord::get_db] findMaster $family$larger] eq "NULL"} continue
            set chosen $family$larger
            if {$load <= $share * [dict get $limits $family$larger/$port]} break
        }
    }
    if {$chosen ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $chosen]
        puts [format "loads: %s (%s) drives %.0f fF, sized up to %s" $name $cell [expr {$load * 1e15}] $chosen]
        continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    incr buffered
    set buffer [odb::dbInst_create $block $buffer_master stage_buffer_$buffered]
    set below [odb::dbNet_create $block stage_net_$buffered]
    foreach sink [loads_of $net] {
        $sink disconnect
        $sink connect $below
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $below
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "loads: %s (%s) drives %.0f fF and has no larger size, buffered beside it" $name $cell [expr {$load * 1e15}]]
}
set sized {}
foreach inst [$block getInsts] {
    if {![dict exists $before $inst] || [dict get $before $inst] ne [[$inst getMaster] getName]} {
        lappend sized $inst
    }
}
legalize $sized
global_route -end_incremental
set moved {}
foreach inst [$block getInsts] {
    if {[dict exists $places $inst] && [dict get $places $inst] ne [$inst getLocation]} { lappend moved $inst }
}
set nets [signal_nets_of [concat $sized $moved]]
puts "loads: [llength $sized] cells added or resized for setup and load ($buffered buffers), [llength $moved] moved, wires of [unroute $nets] nets removed"
check_guides

set changed [expr {$repaired + [llength $sized]}]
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
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $backend_dir 5_3_loads_setup.rpt]
set violations [electrical_violations [file join $backend_dir 5_3_loads.rpt]]
set misses [margin_misses]
set setup [slack_ns slow max]
if {$setup < 0} { lappend misses [format "setup %.3f ns at the slow corner" $setup] }
record_stage 5_3_loads $started [list changed_cells $changed slew_cap_violations $violations drc_markers $markers antenna_nets $antennas margin_misses [llength $misses]]
if {$violations || $markers || $antennas || $unrouted || [llength $misses]} {
    file rename -force [file join $build_dir 5_3_loads.odb] [file join $build_dir 5_3_loads_failed.odb]
    puts [join [lrange $misses 0 19] "\n"]
    stop "after load repair: $violations slew and load violations, [llength $misses] margin misses, $markers DRC markers, $antennas antenna violations and [expr {$unrouted ? "unrouted nets" : "no unrouted net"}]"
}
