source [file join [file dirname [info script]] report_setup.tcl]

set database [setting DB [file join $build_dir 4_1_cts.odb]]
set activity [setting ACTIVITY [file join $project_dir build signoff freeport_azr activity activity.tcl]]
set report [setting REPORT ""]
if {![file exists $activity]} {
    stop "$activity does not exist"
}

# typical corner, as for the workload's power
set parasitics [open_timed_layout $database typical]

# workload activity
# Pins are annotated by name from a simulation of an earlier netlist. Tree
# cells that it did not have take the activity of the net that drives them,
# and a clock gate that it did not have passes its clock unchanged, which
# overstates its branch.
namespace eval ::so {}
source $activity

# Reading an activity back makes the timer propagate every activity again,
# so the walk keeps its own copy of the names and values.
proc known_activity {iterm} {
    set name [string map {/ .} "[db_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    if {[info exists ::so::activity($name)]} { return $::so::activity($name) }
    return ""
}

proc sta_pin {iterm} {
    return [get_pins "[db_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
}

proc tree_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return sink }
    set cell [liberty_cell $master]
    if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} { return buffer }
    if {[$inst findITerm Q] eq "NULL" && [$inst findITerm GCLK] ne "NULL"} { return gate }
    return sink
}

proc output_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set block [ord::get_db_block]
set level_of {}
set gate_of {}
set guessed_gates {}
set front {}
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    if {![info exists ::so::activity($port)]} {
        stop "no activity for the clock port $port"
    }
    lappend front [list [[$block findBTerm $port] getNet] 0 [get_name $clock] $::so::activity($port)]
}
while {[llength $front]} {
    set next {}
    foreach item $front {
        lassign $item net level owner source_activity
        foreach load [loads_of $net] {
            set inst [$load getInst]
            set kind [tree_kind $inst]
            if {$kind eq "sink" || [dict exists $level_of $inst]} continue
            set output [output_of_inst $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            if {[known_activity $load] eq ""} {
                sta::set_power_pin_activity [sta_pin $load] {*}$source_activity
            }
            set output_activity [known_activity $output]
            if {$output_activity eq ""} {
                if {$kind eq "gate"} { lappend guessed_gates [db_name $inst] }
                set output_activity $source_activity
                sta::set_power_pin_activity [sta_pin $output] {*}$output_activity
            }
            dict set level_of $inst [expr {$level + 1}]
            dict set gate_of $inst [expr {$kind eq "gate" ? [db_name $inst] : $owner}]
            lappend next [list [$output getNet] [expr {$level + 1}] [dict get $gate_of $inst] $output_activity]
        }
    }
    set front $next
}

# power of every instance
set dbu [$block getDbUnitsPerMicron]
set groups {}
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set master [$db_inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $level_of $db_inst]} {
        set kind [tree_kind $db_inst]
        set keys [list "master [$master getName]" "level [dict get $level_of $db_inst] $kind" "tree $kind" "below [dict get $gate_of $db_inst]"]
    } elseif {[$master isBlock]} {
        set keys [list "group macro"]
    } elseif {[$db_inst findITerm Q] ne "NULL"} {
        set keys [list "group register"]
    } else {
        set keys [list "group logic"]
    }
    lappend keys total
    foreach key $keys {
        if {![dict exists $groups $key]} { dict set groups $key {0 0.0 0.0 0.0 0.0 0} }
        lassign [dict get $groups $key] count area_sum internal_sum switching_sum total_sum idle
        dict set groups $key [list [expr {$count + 1}] [expr {$area_sum + $area}] \
            [expr {$internal_sum + $internal}] [expr {$switching_sum + $switching}] [expr {$total_sum + $total}] \
            [expr {$idle + ($total < 1e-9 ? 1 : 0)}]]
    }
}

set lines [list "power at typical, workload activity, [file tail $database], $parasitics" \
    [format "%-44s %6s %6s %10s %9s %9s %9s" item count idle area_um2 int_mW sw_mW total_mW]]
foreach prefix {total group tree level master below} {
    set keys [lsort -dictionary [lmap key [dict keys $groups] {if {[string match "$prefix*" $key]} {set key} else continue}]]
    if {$prefix eq "below"} {
        set ranked [lsort -real -decreasing -index 0 [lmap key $keys {list [lindex [dict get $groups $key] 4] $key}]]
        set keys [lmap item [lrange $ranked 0 14] {lindex $item 1}]
    }
    foreach key $keys {
        lassign [dict get $groups $key] count area internal switching total idle
        lappend lines [format "%-44s %6d %6d %10.0f %9.3f %9.3f %9.3f" $key $count $idle $area \
            [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
    }
}
lappend lines "clock gates without annotated activity: [llength $guessed_gates] [lrange $guessed_gates 0 9]"
puts [join $lines "\n"]
if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    close $channel
}
