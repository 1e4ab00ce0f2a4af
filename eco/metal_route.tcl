# Routing, antenna cure, checks and views of a metal-only fix, sourced after
# eco/metal_start.tcl and the fix's connections. The fix names changed_nets
# (every net whose pins changed, ties included), fix_insts (the cells whose
# pins may change), report_pins (pins whose setup slack is recorded) and
# diode_net (the net that METAL_FIX_DIODE=1 gives a diode).

# An all-layer change names the cells that its routing may add or take out
# (cells_allowed) and its report's title; a metal-only fix changes no cell.
if {![info exists cells_allowed]} { set cells_allowed {} }
if {![info exists report_title]} { set report_title "Metal-only fix on the spare field" }

# routing as in the flow, on Metal2 to Metal5; a fix may name nets to let
# go from the start (released)
if {![info exists released]} { set released {} }
set plain_result {}
set special_result {}
set final_method ""
if {$method in {auto plain}} {
    set route_started [clock seconds]
    set arguments [concat [list -output_drc [out_file 2_plain_drc.rpt]] $route_arguments]
    detailed_route {*}$arguments
    set status [routing_status 2_plain]
    # Only the changed nets take diodes. A violation on a net that the
    # router rewired beside them is left to the judgement of this result.
    for {set round 1} {[lindex $status 1] && $round <= 2} {incr round} {
        set offending [antenna_nets [out_file 2_plain_antennas.rpt]]
        set ours [lmap name $offending {expr {$name in [changed_names] ? $name : [continue]}}]
        if {[llength $offending] > [llength $ours]} {
            note "plain routing: antenna violations on nets that the fix does not touch: [join [lmap name $offending {expr {$name in $ours ? [continue] : $name}}] {, }]"
        }
        if {![cure_antennas $ours]} break
        detailed_route {*}$arguments
        set status [routing_status 2_plain]
    }
    lassign $status markers antennas unrouted
    write_def [out_file 2_plain.def]
    set comparison [compare_wiring $start_texts [def_net_texts [out_file 2_plain.def]]]
    set others [lsort [lmap name [dict keys [dict get $comparison nets]] {if {$name in [changed_names]} continue; set name}]]
    set plain_result [list markers $markers antennas $antennas unrouted $unrouted others $others \
        minutes [format %.1f [expr {([clock seconds] - $route_started) / 60.0}]] comparison $comparison]
    note [format "plain routing: %d DRC markers, %d antenna violations, %s, %d nets beyond the changed ones rewired, %.1f min" \
        $markers $antennas [expr {$unrouted ? "unrouted nets" : "all nets routed"}] [llength $others] [dict get $plain_result minutes]]
    set final_method plain
}

# The changed nets routed again in a scratch session with every other net
# held as special wiring, and spliced into this layout; the other nets get
# back their start wires.
if {$method eq "special" || ($method eq "auto" && [llength [dict get $plain_result others]])} {
    if {$method eq "auto"} {
        note "the plain routing rewired [llength [dict get $plain_result others]] other nets, so the changed nets are routed again with every other net held"
        foreach name [dict get $plain_result others] {
            encode_wire [find_net $name] [dict get $start_texts regular $name]
        }
    }
    set special_started [clock seconds]
    set diodes_before [llength $diodes_used]
    for {set round 1} {1} {incr round} {
        set special_result [route_special]
        note [format "special-net routing, round %d: %d nets held, %d DRC markers, %d antenna violations on the changed nets, %d changed nets unrouted, %s min in the scratch session" \
            $round [dict get $special_result held] [dict get $special_result markers] [dict get $special_result antennas] \
            [llength [dict get $special_result unrouted]] [dict get $special_result minutes]]
        if {$round > 3} break
        set acted 0
        if {$force_diode && $round == 1 && ![dict get $special_result antennas]} {
            note "METAL_FIX_DIODE: a diode goes on $diode_net without a violation"
            set acted [cure_antennas [list $diode_net]]
        } elseif {[dict get $special_result antennas]} {
            # Diodes go on the changed nets alone; the diodes change
            # connections, so the nets get global routes anew.
            set offending [dict get $special_result antenna_nets]
            set ours [lmap name $offending {expr {$name in [changed_names] ? $name : [continue]}}]
            if {[llength $ours] < [llength $offending]} break
            set acted [cure_antennas $ours]
        }
        # A held wire that runs over a spare's pin leaves it no access.
        # The held nets that the markers name are let go for the next
        # round, in the same round as any diode; supplies stay held.
        if {[dict get $special_result markers]} {
            set blocking {}
            foreach name [blocking_nets [out_file 2_special_drc.rpt]] {
                set blocker [find_net $name]
                if {[$blocker getSigType] in {POWER GROUND} || [$blocker isSpecial]} continue
                lappend blocking $name
            }
            if {[llength $blocking]} {
                lappend released {*}$blocking
                note "special-net routing, round $round: the markers name held nets [join $blocking {, }], which are let go for the next round"
                set acted 1
            }
        }
        if {!$acted} break
    }
    dict set special_result minutes [format %.1f [expr {([clock seconds] - $special_started) / 60.0}]]
    set special_texts [def_net_texts [out_file 2_special.def]]
    set clean [expr {![dict get $special_result markers] && ![dict get $special_result antennas] && ![llength [dict get $special_result unrouted]]}]
    # Diodes that the scratch rounds took change the connections that the
    # plain wires were routed for, so the plain result cannot come back then.
    if {$clean || $method eq "special" || [llength $diodes_used] != $diodes_before} {
        foreach name [concat [changed_names] $released] {
            if {![dict exists $special_texts regular $name]} {
                stop "the scratch layout has no net $name"
            }
            encode_wire [find_net $name] [dict get $special_texts regular $name]
        }
        set final_method special
    } else {
        # the plain result stands
        note "the special-net routing was not clean, so the plain routing's wires are put back"
        set plain_texts [def_net_texts [out_file 2_plain.def]]
        foreach name [concat [dict get $plain_result others] [changed_names]] {
            encode_wire [find_net $name] [dict get $plain_texts regular $name]
        }
    }
}

# checks

if {$final_method eq "special"} {
    set markers [dict get $special_result markers]
    set route_antennas [dict get $special_result antennas]
} else {
    set markers [dict get $plain_result markers]
    set route_antennas [dict get $plain_result antennas]
}
# antennas and routing once more on the wires that are written
set antennas [check_antennas -report_file [out_file 6_final_antennas.rpt]]
set unrouted [expr {![design_is_routed]}]
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend open_nets [db_name $net] }
}
set cells_changed [cell_changes $start_cells [cell_snapshot]]
set pins_changed [pin_changes $start_pins [pin_snapshot]]

check_unique_names
write_db [out_file 6_final_checked.odb]
write_def [out_file 6_final.def]
set comparison [compare_wiring $start_texts [def_net_texts [out_file 6_final.def]]]
set rewired [dict keys [dict get $comparison nets]]
set others [lsort [lmap name $rewired {if {$name in [changed_names]} continue; set name}]]
set untouched_changed [lmap name [changed_names] {if {$name in $rewired} continue; set name}]
set high_layers {}
dict for {layer count} [dict get $comparison layers] {
    if {[string match Top* $layer]} { lappend high_layers $layer }
}

# report
note "method of the result: $final_method ([expr {$final_method eq "special" ? "every other net held as special wiring in a scratch session from DEF" : "detailed_route on the whole layout"}])"
if {[llength $released]} {
    note "held nets let go for the router, because its markers named them: [join $released {, }]"
}
note "cells changed: [llength $cells_changed]"
foreach line $cells_changed { note "  $line" }
note "pin connections changed: [llength $pins_changed]"
foreach line $pins_changed { note "  $line" }
if {[llength $diodes_used]} {
    note "diodes used: [join $diodes_used {, }]"
} else {
    note "diodes used: none"
}
note "nets whose wires changed: [llength $rewired] ([llength [changed_names]] changed by the fix, [llength $others] others)"
foreach name [lsort $rewired] {
    lassign [dict get $comparison nets $name] section layers items
    note [format "  %s%s: %d items differ on %s" $name [expr {$name in [changed_names] ? "" : " (not touched by the fix)"}] $items [join $layers {, }]]
}
note "layers whose shapes changed: [join [lmap {layer count} [dict get $comparison layers] {string cat $layer " (" $count " nets)"}] {, }]"
if {$plain_result ne ""} {
    note "plain routing rewired [llength [dict get $plain_result others]] nets beyond the changed ones[expr {[llength [dict get $plain_result others]] ? ": [join [lrange [dict get $plain_result others] 0 49] {, }][expr {[llength [dict get $plain_result others]] > 50 ? " ..." : ""}]" : ""}]"
    note "plain routing layers changed: [join [lmap {layer count} [dict get $plain_result comparison layers] {string cat $layer " (" $count " nets)"}] {, }]"
}
note "router: $markers DRC markers, $route_antennas antenna violations at routing; final layout: $antennas antenna violations, [expr {$unrouted ? "not fully routed" : "all nets routed"}], [llength $open_nets] nets without wires"

set failures {}
if {$markers} { lappend failures "$markers DRC markers" }
if {$route_antennas || $antennas} { lappend failures "antenna violations ($route_antennas at routing, $antennas on the final wires)" }
if {$unrouted || [llength $open_nets]} { lappend failures "unrouted nets [lrange $open_nets 0 9]" }
set cells_unlisted [lmap line $cells_changed {expr {[string trimright [lindex $line 1] :] in $cells_allowed ? [continue] : $line}}]
if {[llength $cells_unlisted]} { lappend failures "[llength $cells_unlisted] cells changed" }
if {[llength $high_layers]} { lappend failures "shapes changed on [join $high_layers {, }]" }
if {[llength $untouched_changed]} { lappend failures "changed nets without new wires: $untouched_changed" }
foreach line $pins_changed {
    regexp {^(\S+):} $line -> pin
    set inst [lindex [split $pin /] 0]
    if {$inst ni [concat $fix_insts $diodes_used]} {
        lappend failures "pin $pin changed outside the fix"
    }
}

proc write_report {verdict} {
    set channel [open [out_file metal_fix_report.txt] w]
    puts $channel $::report_title
    puts $channel [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]
    puts $channel [join $::report "\n"]
    puts $channel $verdict
    close $channel
}

# the layout is kept as 6_final_failed.odb, without the file that the next
# stage would read
proc refuse {verdict odb stale} {
    file rename -force [out_file $odb] [out_file 6_final_failed.odb]
    file delete [out_file $stale]
    note $verdict
    write_report $verdict
    stop $verdict
}

if {[llength $failures]} {
    refuse "FAIL: [join $failures {; }]" 6_final_checked.odb 6_final.def
}
file rename -force [out_file 6_final_checked.odb] [out_file 6_final.odb]

# views, as flow/finish.tcl writes them
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [out_file 6_final.v]

# gds
# KLayout reads the LEF paths of the technology file relative to the DEF's
# folder and streams a via it cannot find as an empty cell, so the
# technology file is written for that folder and the vias are counted.
set klayout_dir [out_file klayout]
file mkdir $klayout_dir
set lefs [list [file join $kit_dir lef sg13g2_tech.lef] [file join $kit_dir lef sg13g2_stdcell.lef]]
set gds [list [file join $installed_dir gds sg13g2_stdcell.gds]]
foreach master [list $bank_master $weight_master] {
    lappend lefs [file join $sram_dir lef $master.lef]
    lappend gds [file join $sram_dir gds $master.gds]
}
set technology [file join $klayout_dir freeport_azr.lyt]
exec python3 [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
    --template [file join $installed_dir sg13g2.lyt] --output $technology \
    --lef-files {*}$lefs --reference-dir $out_dir --map-files [file join $installed_dir sg13g2.map]
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set stream_log [out_file 6_gds.log]
if {[catch {exec klayout -zz -rd design_name=[$block getName] -rd in_def=[out_file 6_final.def] \
        -rd in_files=[join $gds " "] -rd seal_file= -rd out_file=[out_file 6_final.gds] \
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
foreach line [split [exec klayout -b -rd gds=[out_file 6_final.gds] -r $counter] "\n"] {
    if {[regexp {^VIAS (\d+) (\d+) (\d+)$} $line -> layer datatype count]} {
        dict set found $layer $count
    }
}
foreach {name layer} {Via1 19 Via2 29 Via3 49 Via4 66 TopVia1 125} {
    if {![dict exists $found $layer]} {
        stop "the GDS holds no $name of the routing"
    }
    note "gds: [dict get $found $layer] placements of $name cells"
}

# timing on the extracted wires, for the record; the database is written
# already, since extraction rewrites the wires of the session
set ::platform_dir $kit_dir
read_extracted_parasitics
set ::platform_dir $installed_dir
read_constraints
note [timing_line "timing, extracted"]
foreach pin $report_pins {
    set path_slack [pin_setup_slack $pin]
    if {$path_slack ne ""} {
        note [format "setup slack at %s after the fix: %.3f ns (slow corner, extracted)" $pin $path_slack]
    }
}
note [format "run time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

# a fix that breaks setup or hold on the extracted wires is refused
set misses {}
if {[slack_ns slow max] < 0} { lappend misses [format "setup %.3f ns at the slow corner" [slack_ns slow max]] }
if {[slack_ns fast min] < 0} { lappend misses [format "hold %.3f ns at the fast corner" [slack_ns fast min]] }
if {[llength $misses]} {
    refuse "FAIL: timing on the extracted wires, [join $misses {, }]" 6_final.odb 6_final.gds
}
write_report "PASS: no DRC marker, no antenna violation, every net routed, [expr {[llength $cells_allowed] ? "only listed cells changed" : "no cell changed"}], setup and hold met"
puts "metal fix: PASS, [out_file metal_fix_report.txt]"
