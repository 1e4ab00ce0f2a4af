source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set started [clock seconds]
open_stage 5_3_loads.odb
set block [ord::get_db_block]

# fill
# Plain fill only: the kit's decap cells break M1.b next to routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    stop "$violations placement violations after fill"
}
global_connect
check_supplies
check_macros

# scan chains
# The final netlist must hold the chains in the order that the stitch wrote
# for the flush simulation.
set channel [open [file join $build_dir scan_chains.txt]]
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
save_stage 6_final.odb
write_def [file join $build_dir 6_final.def]
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [file join $build_dir 6_final.v]

# gds
# KLayout reads the LEF paths of the technology file relative to the DEF's
# folder, and a via whose LEF it cannot find is streamed empty with only a
# warning. The technology file is therefore written for that folder, and
# the via cells of the result are counted.
set klayout_dir [file join $backend_dir klayout]
file mkdir $klayout_dir
set lefs [list [file join $platform_dir lef sg13g2_tech.lef] [file join $platform_dir lef sg13g2_stdcell.lef]]
set gds [list [file join $installed_dir gds sg13g2_stdcell.gds]]
foreach master [list $bank_master $weight_master] {
    lappend lefs [file join $sram_dir lef $master.lef]
    lappend gds [file join $sram_dir gds $master.gds]
}
set technology [file join $klayout_dir freeport_azr.lyt]
exec python3 [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
    --template [file join $installed_dir sg13g2.lyt] --output $technology \
    --lef-files {*}$lefs --reference-dir $build_dir --map-files [file join $installed_dir sg13g2.map]
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set stream_log [file join $backend_dir 6_gds.log]
if {[catch {exec klayout -zz -rd design_name=[$block getName] -rd in_def=[file join $build_dir 6_final.def] \
        -rd in_files=[join $gds " "] -rd seal_file= -rd out_file=[file join $build_dir 6_final.gds] \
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
foreach line [split [exec klayout -b -rd gds=[file join $build_dir 6_final.gds] -r $counter] "\n"] {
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
set_propagated_clock [all_clocks]
read_extracted_parasitics
set ::clock_tree_built 1
read_constraints
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $backend_dir 6_final_setup.rpt]
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > [file join $backend_dir 6_final_hold.rpt]
set electrical [file join $backend_dir 6_final_electrical.rpt]
report_check_types -max_slew -max_capacitance -violators > $electrical
set channel [open $electrical]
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
