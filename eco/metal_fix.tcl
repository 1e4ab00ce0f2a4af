# Metal-only fix proved on a function-neutral change: two spare inverters of
# one cluster put in series in front of one load pin.

source [file join [file dirname [info script]] metal_start.tcl]

# The rule that picks the net: a signal net with one driver, preferably one
# load, whose driver and load are ordinary combinational logic, whose load
# pin lies close to target_distance (x plus y) from the middle of a
# cluster's two inverters, and whose path through that pin has setup slack
# to spare for two inverters and the detour.
set target_distance [setting METAL_FIX_DISTANCE 200.0]
set distance_window 25.0
set slack_floor 1.0

set spare_inverter sg13g2_inv_2

# the choice

# Ordinary logic: a placed combinational standard cell of the design that is
# not a spare, buffer, inverter, tie, clock gate, register or physical cell.
proc ordinary_master {master} {
    set name [$master getName]
    if {[info exists ::ordinary_masters($name)]} { return $::ordinary_masters($name) }
    set ordinary 1
    set cell [liberty_cell $master]
    if {[$master getType] ne "CORE" || $cell eq "" || [$cell is_buffer] || [$cell is_inverter]} {
        set ordinary 0
    } elseif {[regexp {^sg13g2_(tie|sdf|dfr|dll|dlh|lgcp|slgcp|sighold|dlygate|antenna|fill|decap)} $name]} {
        set ordinary 0
    } else {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} { set ordinary 0 }
        }
    }
    set ::ordinary_masters($name) $ordinary
    return $ordinary
}

proc ordinary_logic {inst} {
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} { return 0 }
    return [ordinary_master [$inst getMaster]]
}

# a net driven by a tie-low cell

# Clusters whose two inverters are still spares: both inputs on one of the
# cluster's tie-low nets, outputs open. Each as {index x y} with the middle
# of the pair. The tie is found by its connections, not by its name.
proc free_clusters {} {
    set block [ord::get_db_block]
    set clusters {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_inv_0$} [$inst getName] -> index]} continue
        set pair [list $inst [$block findInst spare_${index}_inv_1]]
        set tie [[$inst findITerm A] getNet]
        set free [low_tie $tie]
        foreach cell $pair {
            if {$cell eq "NULL" || [[$cell getMaster] getName] ne $::spare_inverter} {
                set free 0
                break
            }
            if {[[$cell findITerm A] getNet] ne $tie || [[$cell findITerm Y] getNet] ne "NULL"} { set free 0 }
        }
        if {!$free} continue
        lassign [centre_of [lindex $pair 0]] x0 y0
        lassign [centre_of [lindex $pair 1]] x1 y1
        lappend clusters [list $index [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    return [lsort -integer -index 0 $clusters]
}

# Candidates as {loads error distance net load cluster}: one load first,
# then the distance nearest the target, then the load pin's name.
proc candidates {} {
    set block [ord::get_db_block]
    set clusters [free_clusters]
    if {![llength $clusters]} {
        stop "no cluster has both inverters free"
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {[string match spare_* [db_name $net]] || [llength [$net getBTerms]]} continue
        set drivers {}
        set loads {}
        set ordinary 1
        foreach iterm [$net getITerms] {
            if {![ordinary_logic [$iterm getInst]]} {
                set ordinary 0
                break
            }
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            } else {
                set ordinary 0
            }
        }
        if {!$ordinary || [llength $drivers] != 1 || ![llength $loads]} continue
        foreach load $loads {
            lassign [pin_centre $load] lx ly
            foreach cluster $clusters {
                lassign $cluster index cx cy
                set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
                set error [expr {abs($distance - $::target_distance)}]
                if {$error > $::distance_window} continue
                lappend found [list [llength $loads] $error $distance $net $load $index [pin_name $load]]
            }
        }
    }
    # lsort is stable, so the last key sorted is the first in the order
    set found [lsort -dictionary -index 6 $found]
    set found [lsort -real -index 1 $found]
    return [lsort -integer -index 0 $found]
}


# choice
# Slack is judged on placement estimates: extraction would rewrite the
# wires of this session before the router reads them.
estimate_parasitics -placement
set chosen {}
set screened 0
foreach candidate [candidates] {
    lassign $candidate loads error distance net load cluster load_name
    set slack [pin_setup_slack $load_name]
    incr screened
    if {$slack eq "" || $slack < $slack_floor} continue
    set chosen $candidate
    break
}
if {$chosen eq ""} {
    stop "no net fits the rule ($screened candidates within $distance_window um of $target_distance um)"
}
lassign $chosen loads error distance net load cluster load_name
set net_name [db_name $net]
set driver [driver_of $net]
set inv0 [$block findInst spare_${cluster}_inv_0]
set inv1 [$block findInst spare_${cluster}_inv_1]
set tie [[$inv0 findITerm A] getNet]
note [format "rule: a signal net with one driver and %s, driver and loads ordinary combinational logic, load pin %.0f +- %.0f um (x plus y) from the middle of a cluster's free inverter pair, setup slack at the pin at least %.1f ns (slow corner, placement estimate); one load first, then the distance nearest %.0f um, then the pin's name" \
    "preferably one load" $target_distance $distance_window $slack_floor $target_distance]
note [format "chosen: cluster %d, net %s (%d load%s), driver %s (%s), load pin %s (%s), distance %.1f um, setup slack %.3f ns; %d candidates screened" \
    $cluster $net_name $loads [expr {$loads == 1 ? "" : "s"}] [pin_name $driver] [[[$driver getInst] getMaster] getName] \
    $load_name [[[$load getInst] getMaster] getName] $distance [pin_setup_slack $load_name] $screened]

# the change
# The spares and their tie nets are dont_touch, which odb enforces on every
# connection, so the hold is lifted from exactly the cells and nets whose
# pins change and put back after: the pair is the fix now, and the tie
# still holds the cluster's other inputs.
# A layout read back from DEF, as the ECO level's is, has lost the hold;
# it is put back only where the start had it.
global_route -start_incremental
set held_before {}
set unheld_before {}
foreach object [list $inv0 $inv1 $tie] {
    if {[$object isDoNotTouch]} {
        lappend held_before $object
        $object setDoNotTouch 0
    } else {
        lappend unheld_before $object
    }
}
foreach object [list $net [$load getInst]] {
    if {[$object isDoNotTouch]} {
        stop "[db_name $object] is dont_touch"
    }
}
# new nets take no name of a net or an instance (STA-1652)
foreach name [list metal_fix_${cluster}_mid metal_fix_${cluster}_out] {
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        stop "the name $name is taken"
    }
}
set mid_net [odb::dbNet_create $block metal_fix_${cluster}_mid]
set out_net [odb::dbNet_create $block metal_fix_${cluster}_out]
[$inv0 findITerm A] disconnect
[$inv1 findITerm A] disconnect
[$inv0 findITerm A] connect $net
[$inv0 findITerm Y] connect $mid_net
[$inv1 findITerm A] connect $mid_net
[$inv1 findITerm Y] connect $out_net
$load disconnect
$load connect $out_net
foreach object $held_before { $object setDoNotTouch 1 }
if {[llength $held_before]} {
    note "dont_touch lifted and put back on [join [lmap object $held_before {db_name $object}] {, }]"
}
if {[llength $unheld_before]} {
    note "not dont_touch in the start layout, and left so: [join [lmap object $unheld_before {db_name $object}] {, }]"
}

set changed_nets [list $net $mid_net $out_net $tie]
set diodes_used {}
note "nets to route: [join [lmap item $changed_nets {db_name $item}] {, }] ([unroute $changed_nets] of them had wires, now removed)"
global_route -end_incremental -congestion_report_file [out_file 1_congestion.rpt]
check_guides

set fix_insts [list [db_name $inv0] [db_name $inv1] [db_name [$load getInst]]]
set report_pins [list $load_name]
set diode_net [db_name $out_net]
source [file join [file dirname [info script]] metal_route.tcl]
