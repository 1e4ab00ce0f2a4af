source [file join [file dirname [info script]] report_setup.tcl]
source [file join $project_dir flow settings.tcl]
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[setting LEVEL freeport_azr] eq "freeport_azr_wide"} {
    set bank_master RM_IHPSG13_1P_1024x32_c2_bm_bist
}
set weight_master RM_IHPSG13_1P_256x48_c2_bm_bist
source [file join $project_dir flow spares.tcl]

set database [setting DB [file join $build_dir 6_final.odb]]
set activity [setting ACTIVITY ""]
set report [setting REPORT [file join $build_dir spare_report.txt]]
set reach_limit [setting REACH_LIMIT 200.0]
set used_list [setting USED ""]
# the kit's Liberty: default_max_fanout : 8
set tie_fanout_limit 8

# Power needs the workload's activity, the typical corner and the
# parasitics. Without an activity the report gives counts, places, pins and
# reach, which need the cells' functions alone.
if {$activity eq ""} {
    if {![file exists $database]} { stop "$database does not exist" }
    define_corners typical
    read_liberty -corner typical [file join $platform_dir lib sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach master [list $bank_master $weight_master] {
        read_liberty -corner typical [file join $sram_dir lib ${master}_typ_1p20V_25C.lib]
    }
    read_db $database
    set parasitics "no parasitics"
} else {
    set parasitics [open_timed_layout $database typical]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [spare_plan]
set lines [list "spare field of [file tail $database] ($parasitics)"]
set failures {}

proc fail {message} {
    lappend ::failures $message
    lappend ::lines "FAIL $message"
}

# Spares that a metal-only fix has used, from the list that USED names: an
# instance name a line as its first word, the rest of the line a free
# description, '#' to the end of a line a comment. A used cell is judged only
# for its master, place and orientation, and of its pins only the inputs
# still on a tie of the field, which must be their planned tie. The planned
# loads of a tie that belong to used cells may leave it; a tie of the field
# over the kit's fanout limit fails. Without USED, nothing of this is done.
set used {}
set field_ties {}
foreach cell [dict get $plan cells] {
    if {[lindex $cell 1] in {sg13g2_tiehi sg13g2_tielo}} { dict set field_ties [lindex $cell 0] [lindex $cell 5] }
}
if {$used_list ne ""} {
    if {![file exists $used_list]} { stop "$used_list does not exist" }
    set planned_cells {}
    foreach cell [dict get $plan cells] { dict set planned_cells [lindex $cell 0] $cell }
    set channel [open $used_list r]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        regsub {#.*$} $line {} line
        if {![regexp {^\s*(\S+)(.*)$} $line -> name description]} continue
        set description [string trim $description]
        if {![dict exists $planned_cells $name]} {
            fail "used list $used_list line $number: $name is not a spare of the plan"
        } elseif {[dict exists $used $name]} {
            fail "used list $used_list line $number: $name is on the list twice"
        } else {
            dict set used $name $description
        }
    }
    close $channel
}

proc is_used {name} {
    return [dict exists $::used $name]
}

proc pin_name {iterm} {
    return "[db_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# The nets that a net reaches through buffers, inverters and delay cells,
# and the pins that end there.
proc ends_through_buffers {net} {
    set ends {}
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] { lappend ends [$bterm getName] }
            foreach load [loads_of $net] {
                set inst [$load getInst]
                # antenna diodes of the routing stages load a net without reading it
                if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![string match spare_* [db_name $inst]]} continue
                set cell [liberty_cell [$inst getMaster]]
                if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter]) && ![string match spare_* [db_name $inst]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } else {
                    lappend ends [pin_name $load]
                }
            }
        }
        set front $next
    }
    return $ends
}

# the driver of a net, looking back through buffers and inverters
proc source_through_buffers {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set cell [liberty_cell [$inst getMaster]]
        if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter]) || [string match spare_* [db_name $inst]]} {
            return [pin_name $driver]
        }
        set net [[lindex [loads_of_inst $inst] 0] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# cells: master, place, orientation and status as planned
set by_master {}
set spare_area 0.0
set cells_of {}
foreach cell [dict get $plan cells] {
    lassign $cell name master x y orient cluster
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "removed $name ($master)"
        continue
    }
    dict set cells_of $name $inst
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} { fail "resized $name from $master to $actual" }
    lassign [$inst getLocation] ax ay
    if {$ax != $x || $ay != $y || [$inst getOrient] ne $orient} {
        fail [format "moved %s from (%.2f, %.2f) %s to (%.2f, %.2f) %s" $name \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient [expr {$ax / double($dbu)}] [expr {$ay / double($dbu)}] [$inst getOrient]]
    }
    if {![is_used $name]} {
        if {[$inst getPlacementStatus] ne "FIRM"} { fail "$name is [$inst getPlacementStatus], not FIRM" }
        if {$master ni [list $spare_flop_master sg13g2_slgcp_1] && ![$inst isDoNotTouch]} { fail "$name is not dont_touch" }
    }
    set master_db [$inst getMaster]
    set area [expr {double([$master_db getWidth]) * [$master_db getHeight] / $dbu / $dbu}]
    set spare_area [expr {$spare_area + $area}]
    if {![dict exists $by_master $actual]} { dict set by_master $actual {0 0.0} }
    lassign [dict get $by_master $actual] count sum
    dict set by_master $actual [list [incr count] [expr {$sum + $area}]]
}
set planned_names [lmap cell [dict get $plan cells] {lindex $cell 0}]
foreach inst [$block getInsts] {
    if {[string match spare_* [db_name $inst]] && [db_name $inst] ni $planned_names} {
        fail "[db_name $inst] is not in the plan"
    }
}

# the scan enable net, as seen from the port
set scan_enable_port scan_en

# chains, if stitched
set stitched 0
foreach flop [scan_flops] {
    if {![string match spare_* [db_name $flop]] && [[$flop findITerm SCD] getNet] ne "NULL"} { set stitched 1; break }
}
set chain_of {}
set chain_ports {}
if {$stitched} {
    foreach chain [trace_chains] {
        lassign $chain index flops
        set ports {}
        foreach flop $flops {
            lassign [clock_source [$flop findITerm CLK]] port
            dict set ports $port 1
            dict set chain_of $flop $index
        }
        dict set chain_ports $index [dict keys $ports]
    }
} else {
    lappend lines "chains are not stitched in this database, so scan inputs and outputs must be open"
}

proc tie_of {cluster pin} {
    dict for {tie pins} $::spare_ties {
        if {$pin in $pins} { return spare_${cluster}_$tie }
    }
    return ""
}

# whether a net is driven by a tie of the field
proc on_field_tie {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    return [expr {$driver ne "NULL" && ![string match *dbBTerm* $driver] && [dict exists $::field_ties [db_name [$driver getInst]]]}]
}

# the pins of a list whose cells are not used
proc off_used {pins} {
    return [lmap pin $pins {expr {[is_used [lindex [split $pin /] 0]] ? [continue] : $pin}}]
}

set connections {}
set unjudged 0
foreach cell [dict get $plan cells] {
    lassign $cell name master x y orient cluster
    if {![dict exists $cells_of $name]} continue
    set inst [dict get $cells_of $name]
    set short [string range $name [string length "spare_${cluster}_"] end]
    set cell_used [is_used $name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set label [pin_name $iterm]
        if {$cell_used && ([$iterm isOutputSignal] || ![on_field_tie $net])} {
            incr unjudged
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$master in {sg13g2_tielo sg13g2_tiehi}} {
                if {[string match spare_gate_* $name]} {
                    set expected [list [string range $name 0 end-4]/GATE]
                } else {
                    set expected [lsort [lmap load [dict get $::spare_ties $short] {set _ spare_${cluster}_$load}]]
                }
                set actual [expr {$net eq "NULL" ? {} : [lsort [lmap load [loads_of $net] {pin_name $load}]]}]
                if {![dict size $used]} {
                    if {$actual ne $expected} { fail "$label drives [llength $actual] pins, not its [llength $expected] planned ones" }
                } elseif {[off_used $actual] ne [off_used $expected]} {
                    set new [lmap load [off_used $actual] {expr {$load in $expected ? [continue] : $load}}]
                    set lost [lmap load [off_used $expected] {expr {$load in $actual ? [continue] : $load}}]
                    fail "$label drives [llength [off_used $actual]] pins of unused cells, not its [llength [off_used $expected]] planned ones\
                        (new: [expr {[llength $new] ? [join $new {, }] : "none"}]; lost: [expr {[llength $lost] ? [join $lost {, }] : "none"}])"
                }
                dict incr connections "tie outputs"
            } elseif {$master eq $spare_flop_master} {
                if {!$stitched} {
                    if {$net ne "NULL"} { fail "$label is connected before stitching" }
                } elseif {$net eq "NULL"} {
                    fail "$label is open, so the chain does not pass the spare"
                } else {
                    set ends [ends_through_buffers $net]
                    set others [lmap end $ends {if {[regexp {/SCD$} $end] || [regexp {^scan_out\[} $end]} continue; set end}]
                    if {[llength $ends] != 1 || [llength $others]} { fail "$label reaches [join $ends {, }] rather than one scan input" }
                }
                dict incr connections "flip-flop Q"
            } elseif {$master eq "sg13g2_slgcp_1"} {
                set number [string range $name [string length spare_gate_] end]
                set gate [lsearch -inline -index 0 -integer [dict get $plan gates] $number]
                set expected [lsort [lmap member [lindex $gate 3] {set _ "spare_${member}_flop/CLK"}]]
                set actual [expr {$net eq "NULL" ? {} : [lsort [ends_through_buffers $net]]}]
                if {$actual ne $expected} { fail "$label clocks [join $actual {, }], not its group's [llength $expected] spare flip-flops" }
                dict incr connections "gated clocks"
            } elseif {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} {
                fail "new load on spare output $label: [join [ends_through_buffers $net] {, }]"
            } else {
                dict incr connections "open gate outputs"
            }
            continue
        }
        if {!$cell_used && $master eq $spare_flop_master && $pin in {SCD SCE CLK}} {
            if {$pin eq "SCE"} {
                if {$net eq "NULL" || [source_through_buffers $net] ne $scan_enable_port} { fail "$label is not on $scan_enable_port" }
            } elseif {$pin eq "CLK"} {
                set gate [lsearch -inline -index 1 -integer [lmap gate [dict get $plan gates] {
                    list [lindex $gate 0] [expr {$cluster in [lindex $gate 3]}]
                }] 1]
                set expected "spare_gate_[lindex $gate 0]/GCLK"
                if {$net eq "NULL" || [source_through_buffers $net] ne $expected} { fail "$label is not on the gated branch of $expected" }
            } elseif {!$stitched} {
                if {$net ne "NULL"} { fail "$label is connected before stitching" }
            } elseif {$net eq "NULL"} {
                fail "$label is open, so the chain does not pass the spare"
            } else {
                set source [source_through_buffers $net]
                if {![regexp {/Q$} $source] && ![regexp {^scan_in\[} $source]} { fail "$label is driven from $source, not from a chain" }
                set domain [lindex [lsearch -inline -index 1 -integer [lmap gate [dict get $plan gates] {
                    list [lindex $gate 2] [expr {$cluster in [lindex $gate 3]}]
                }] 1] 0]
                if {![dict exists $chain_of $inst]} {
                    fail "$name is in no chain"
                } elseif {[dict get $chain_ports [dict get $chain_of $inst]] ne [list $domain]} {
                    fail "$name is in chain [dict get $chain_of $inst], whose flip-flops are clocked from [join [dict get $chain_ports [dict get $chain_of $inst]] {, }]"
                }
            }
            dict incr connections "flip-flop $pin"
            continue
        }
        if {!$cell_used && $master eq "sg13g2_slgcp_1" && $pin in {SCE CLK}} {
            set number [string range $name [string length spare_gate_] end]
            set domain [lindex [lsearch -inline -index 0 -integer [dict get $plan gates] $number] 2]
            set expected [expr {$pin eq "SCE" ? $scan_enable_port : $domain}]
            set source [expr {$net eq "NULL" ? "" : [source_through_buffers $net]}]
            if {$pin eq "CLK" && $net ne "NULL"} {
                lassign [clock_source $iterm] source
            }
            if {$source ne $expected} { fail "$label is on $source, not $expected" }
            dict incr connections "clock gate $pin"
            continue
        }
        # every other input is on its cluster's tie
        if {[string match spare_gate_* $name]} {
            set tie ${name}_low
        } else {
            set tie [tie_of $cluster "$short/$pin"]
        }
        if {$tie eq ""} {
            fail "$label has no planned tie"
        } elseif {$net eq "NULL" || [driver_of $net] eq "NULL" || [string match *dbBTerm* [driver_of $net]] || [db_name [[driver_of $net] getInst]] ne $tie} {
            fail "$label is not on its tie $tie"
        }
        dict incr connections "inputs on ties"
    }
}

# counts and places
set sites [dict get $plan sites]
set logic_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} continue
    incr logic_cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spare_count [llength [dict get $plan cells]]
lappend lines [format "clusters %d (%s), clock gates %d, spare cells %d of %d logic cells (%.2f%%), spare area %.0f of %.0f um2 (%.2f%%)" \
    [llength $sites] [join [lmap region {datapath north west south} {
        set n [llength [lsearch -all -index 2 $sites $region]]
        set _ "$region $n"
    }] ", "] [llength [dict get $plan gates]] $spare_count $logic_cells [expr {100.0 * $spare_count / $logic_cells}] \
    $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]
lappend lines [format "%-20s %6s %10s" master count area_um2]
dict for {master figures} $by_master {
    lappend lines [format "%-20s %6d %10.1f" $master {*}$figures]
}
dict for {kind count} $connections {
    lappend lines [format "pins judged: %-20s %5d" $kind $count]
}
foreach gate [dict get $plan gates] {
    lassign $gate number cluster domain members
    lappend lines "clock gate spare_gate_$number in cluster $cluster on $domain for clusters [join $members {, }]"
}

# with a used list: every tie of the field with the loads that it drives
# now, and the used cells
if {$used_list ne ""} {
    lappend lines "pins of used cells, not judged: $unjudged"
    lappend lines "ties of the field, with the loads they drive now (fanout limit $tie_fanout_limit; used ties marked *):"
    set rows {}
    dict for {tie cluster} $field_ties {
        set load_count 0
        if {[dict exists $cells_of $tie]} {
            set net [[lindex [lmap iterm [[dict get $cells_of $tie] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
            if {$net ne "NULL"} { set load_count [expr {[llength [loads_of $net]] + [llength [$net getBTerms]]}] }
        }
        set group [expr {[string match spare_gate_* $tie] ? "gates" : $cluster}]
        dict lappend rows $group "$tie $load_count[expr {[is_used $tie] ? "*" : ""}]"
        if {$load_count > $tie_fanout_limit} { fail "$tie drives $load_count loads, over the kit's fanout limit of $tie_fanout_limit" }
    }
    foreach group [concat [lsort -integer [lsearch -all -inline -not [dict keys $rows] gates]] gates] {
        if {![dict exists $rows $group]} continue
        lappend lines [format "  %-10s %s" [expr {$group eq "gates" ? "gates:" : [format "cluster %2d:" $group]}] [join [lsort -dictionary [dict get $rows $group]] {, }]]
    }
    lappend lines "used cells: [dict size $used] (list $used_list)"
    dict for {name description} $used {
        lassign [lsearch -inline -index 0 -exact [dict get $plan cells] $name] - master x y orient cluster
        lappend lines [string trimright [format "  %-18s %-16s cluster %2d  %s" $name $master $cluster $description]]
    }
}
set index 0
foreach site $sites {
    lappend lines [format "cluster %2d  %-8s (%.2f, %.2f)" $index [lindex $site 2] [lindex $site 0] [lindex $site 1]]
    incr index
}

# reach: every register to the middle of its nearest cluster, channel
# registers apart. The wide derivative's channels are its two pin strips.
set width [spare_um [spare_width]]
set middles [lmap site $sites {list [expr {[lindex $site 0] + $width / 2.0}] [expr {[lindex $site 1] + 3.78}]}]
set floorplan [spare_floorplan]
set channels [expr {[dict exists $floorplan strips] ? [dict get $floorplan strips] : [list [dict get $floorplan bank_array]]}]
set outside {}
set inside {}
set farthest {}
foreach flop [scan_flops] {
    if {[string match spare_* [db_name $flop]]} continue
    lassign [centre_of $flop] x y
    set reach [tcl::mathfunc::min {*}[lmap middle $middles {expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}}]]
    set in_channel 0
    foreach box $channels {
        if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} { set in_channel 1 }
    }
    if {$in_channel} {
        lappend inside $reach
    } else {
        lappend outside $reach
        if {$farthest eq "" || $reach > [lindex $farthest 0]} { set farthest [list $reach [db_name $flop]] }
    }
}
foreach {kind values} [list "registers outside the bank channels" $outside "registers in the bank channels" $inside] {
    set sorted [lsort -real $values]
    lappend lines [format "%s: %d, reach largest %.1f um, 95th percentile %.1f um" $kind [llength $sorted] \
        [lindex $sorted end] [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]]
}
lappend lines [format "farthest register outside the channels: %s at %.1f um (at most %.0f)" [lindex $farthest 1] [lindex $farthest 0] $reach_limit]
if {[lindex $farthest 0] > $reach_limit} {
    fail [format "register %s lies %.1f um from the nearest cluster" [lindex $farthest 1] [lindex $farthest 0]]
}

# workload power of the spares
if {$activity eq ""} {
    lappend lines "spare power: not measured, no workload activity given"
} else {
    if {![file exists $activity]} { stop "$activity does not exist" }
    namespace eval ::so {}
    source $activity
    set spare_power 0.0
    set total_power 0.0
    foreach inst [sta::network_leaf_instances] {
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
        set total_power [expr {$total_power + $total}]
        if {[string match spare_* [get_full_name $inst]]} { set spare_power [expr {$spare_power + $total}] }
    }
    lappend lines [format "spare power at typical, workload activity: %.4f of %.3f mW (%.2f%%)" \
        [expr {$spare_power * 1e3}] [expr {$total_power * 1e3}] [expr {100.0 * $spare_power / $total_power}]]
}

if {[llength $failures]} {
    lappend lines "FAIL: [llength $failures] findings in the spare field"
} else {
    lappend lines "PASS: the spare field is as planned"
}
puts [join $lines "\n"]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
if {[llength $failures]} { exit 1 }
