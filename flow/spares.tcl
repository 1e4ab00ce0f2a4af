# spare field
# Clusters stand on one grid at every level, found from the floorplan alone,
# so the speed grade and the ECO level get the frozen level's coordinates.
set spare_pitch_x 120.0
set spare_pitch_y 70.0
set spare_origin_x 35.0
set spare_origin_y 33.0
set spare_pin_keepout 50.0
set spare_group_limit 8
set spare_flop_master sg13g2_sdfrbpq_1

# Each region takes every node whose column and row indices fall on its
# stride, and every node half a stride further on in both, so the clusters
# of a region are staggered. The datapath takes twice as many per area as
# the bands.
set spare_strides {datapath {2 4} band {2 6} column {1 4}}

# cluster rows, west to east
set spare_rows {
    {flop sg13g2_sdfrbpq_1 mux sg13g2_mux2_2 buffer sg13g2_buf_4 xor sg13g2_xor2_1
     xnor sg13g2_xnor2_1 high sg13g2_tiehi low_0 sg13g2_tielo}
    {inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
     nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1
     a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 nand4 sg13g2_nand4_1 nor4 sg13g2_nor4_1
     diode_0 sg13g2_antennanp diode_1 sg13g2_antennanp low_1 sg13g2_tielo low_2 sg13g2_tielo
     low_3 sg13g2_tielo}
}
set spare_gate_row {gate sg13g2_slgcp_1 gate_low sg13g2_tielo}

# Inputs on ties. The kit's Liberty allows a fanout of eight, so the
# cluster has five ties of eight loads each. Every output stays open.
set spare_ties {
    high  {flop/RESET_B nand4/A nand4/B nand4/C nand4/D nand2_0/A nand2_1/A and2/A}
    low_0 {flop/D mux/A0 mux/A1 mux/S buffer/A xor/A xor/B xnor/A}
    low_1 {xnor/B inv_0/A inv_1/A nand2_0/B nand2_1/B nor2_0/A nor2_0/B nor2_1/A}
    low_2 {nor2_1/B and2/B or2/A or2/B a21oi/A1 a21oi/A2 a21oi/B1 o21ai/A1}
    low_3 {o21ai/A2 o21ai/B1 nor4/A nor4/B nor4/C nor4/D diode_0/A diode_1/A}
}

proc spare_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_row_width {row} {
    set width 0
    foreach {name master} $row {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    return $width
}

proc spare_box_distance {a b} {
    set dx [expr {max(0, [lindex $b 0] - [lindex $a 2], [lindex $a 0] - [lindex $b 2])}]
    set dy [expr {max(0, [lindex $b 1] - [lindex $a 3], [lindex $a 1] - [lindex $b 3])}]
    return [expr {hypot($dx, $dy)}]
}

proc spare_overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                  [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc spare_box_um {box} {
    return [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

# Floorplan facts that decide where a cluster may stand: the core, the
# macros with their keep-outs, the bank array (its channels belong to the
# capture and input registers) and the macros' signal pins.
proc spare_floorplan {} {
    set block [ord::get_db_block]
    set banks {}
    set weights {}
    set pins {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} continue
        if {$master eq $::bank_master} { lappend banks [spare_box_um [$inst getBBox]] }
        if {$master eq $::weight_master} { lappend weights [spare_box_um [$inst getBBox]] }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lappend pins [spare_box_um [$iterm getBBox]]
        }
    }
    if {[llength $banks] != 8 || [llength $weights] != 2} {
        stop "spare field: found [llength $banks] banks and [llength $weights] weight macros"
    }
    set bank_array [list \
        [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 3}]]]
    set blockages [lmap blockage [$block getBlockages] {spare_box_um [$blockage getBBox]}]
    set weight_south [tcl::mathfunc::max {*}[lmap box $weights {lindex $box 3}]]
    set weight_north [tcl::mathfunc::min {*}[lmap box $weights {lindex $box 1}]]
    set weight_east [tcl::mathfunc::max {*}[lmap box $weights {lindex $box 2}]]
    foreach box $weights {
        if {[lindex $box 1] > [lindex $bank_array 1]} { set weight_north [lindex $box 1] } else { set weight_south [lindex $box 3] }
    }
    return [dict create core [spare_box_um [$block getCoreArea]] bank_array $bank_array blockages $blockages pins $pins \
        datapath_west [expr {[lindex $bank_array 2] + $::column_gap}] \
        datapath_south [expr {$weight_south + $::macro_halo}] datapath_north [expr {$weight_north - $::macro_halo}] \
        datapath_east [expr {$weight_east + $::macro_halo}]]
}

proc spare_region {floorplan x y} {
    lassign [dict get $floorplan bank_array] west south east north
    if {$x >= [dict get $floorplan datapath_east] ||
        ($x >= [dict get $floorplan datapath_west] && $y > [dict get $floorplan datapath_south] && $y < [dict get $floorplan datapath_north])} {
        return datapath
    }
    if {$y > $north} { return north }
    if {$x < $west} { return west }
    return south
}

proc spare_width {} {
    return [tcl::mathfunc::max {*}[lmap cells [concat $::spare_rows [list $::spare_gate_row]] {spare_row_width $cells}]]
}

# A cluster's box is three rows tall and as wide as its widest row, with its
# lower left corner on a site.
proc spare_box {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [expr {round(0.48 * $dbu)}]
    set row [expr {round(3.78 * $dbu)}]
    set width [spare_width]
    set left [expr {[$core xMin] + int(floor(($x * $dbu - $width / 2.0 - [$core xMin]) / $site)) * $site}]
    set bottom [expr {[$core yMin] + int(round(($y * $dbu - 1.5 * $row - [$core yMin]) / double($row))) * $row}]
    return [list [spare_um $left] [spare_um $bottom] [spare_um [expr {$left + $width}]] [spare_um [expr {$bottom + 3 * $row}]]]
}

proc spare_legal {floorplan box} {
    lassign [dict get $floorplan core] cx0 cy0 cx1 cy1
    lassign $box x0 y0 x1 y1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} { return 0 }
    if {[spare_overlaps $box [dict get $floorplan bank_array]]} { return 0 }
    foreach blockage [dict get $floorplan blockages] {
        if {[spare_overlaps $box $blockage]} { return 0 }
    }
    foreach pin [dict get $floorplan pins] {
        if {[spare_box_distance $box $pin] < $::spare_pin_keepout} { return 0 }
    }
    return 1
}

# Cluster places, as a list of {x y region} in um (the box's lower left
# corner). A node that falls on a macro, its keep-out, the bank array or
# within the pin keep-out moves to the nearest legal point of the quarter
# pitch grid within three quarters of a pitch, unless a cluster already
# stands within half a pitch of it.
proc spare_sites {} {
    set floorplan [spare_floorplan]
    lassign [dict get $floorplan core] cx0 cy0 cx1 cy1
    set legal {}
    set moved {}
    for {set i 0} {$::spare_origin_x + $i * $::spare_pitch_x <= $cx1} {incr i} {
        for {set j 0} {$::spare_origin_y + $j * $::spare_pitch_y <= $cy1} {incr j} {
            set x [expr {$::spare_origin_x + $i * $::spare_pitch_x}]
            set y [expr {$::spare_origin_y + $j * $::spare_pitch_y}]
            set region [spare_region $floorplan $x $y]
            lassign [dict get $::spare_strides [expr {$region eq "datapath" ? "datapath" : ($region eq "west" ? "column" : "band")}]] a b
            if {!(($i % $a == 0 && $j % $b == 0) || ($i % $a == $a / 2 && $j % $b == $b / 2))} continue
            if {[spare_legal $floorplan [spare_box $x $y]]} {
                lappend legal [list $x $y]
                continue
            }
            set best {}
            for {set di -3} {$di <= 3} {incr di} {
                for {set dj -3} {$dj <= 3} {incr dj} {
                    set mx [expr {$x + $di * $::spare_pitch_x / 4.0}]
                    set my [expr {$y + $dj * $::spare_pitch_y / 4.0}]
                    if {![spare_legal $floorplan [spare_box $mx $my]]} continue
                    set distance [expr {abs($mx - $x) + abs($my - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $mx $my] }
                }
            }
            if {$best ne ""} { lappend moved [lrange $best 1 2] }
        }
    }
    set nodes $legal
    foreach node $moved {
        set taken 0
        foreach other $nodes {
            if {abs([lindex $node 0] - [lindex $other 0]) < $::spare_pitch_x / 2 && abs([lindex $node 1] - [lindex $other 1]) < $::spare_pitch_y / 2} {
                set taken 1
            }
        }
        if {!$taken} { lappend nodes $node }
    }
    set sites {}
    foreach node $nodes {
        lassign $node x y
        lassign [spare_box $x $y] x0 y0
        lappend sites [list $x0 $y0 [spare_region $floorplan $x $y]]
    }
    return $sites
}

# Clusters of one clock domain are cut in two along their longer spread
# until no part holds more than the group limit. The north band's spares
# belong to clk_fab, the rest to clk_dsp.
proc spare_split {sites} {
    if {[llength $sites] <= $::spare_group_limit} { return [list $sites] }
    set xs [lmap site $sites {lindex $site 1 0}]
    set ys [lmap site $sites {lindex $site 1 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -index [list 1 $axis] $sites]
    set parts [expr {int(ceil([llength $sites] / double($::spare_group_limit)))}]
    set first [expr {int(round([llength $sites] * double($parts / 2) / $parts))}]
    return [concat [spare_split [lrange $order 0 [expr {$first - 1}]]] [spare_split [lrange $order $first end]]]
}

proc spare_groups {sites} {
    set groups {}
    foreach domain {clk_fab clk_dsp} {
        set members {}
        set index 0
        foreach site $sites {
            if {($domain eq "clk_fab") == ([lindex $site 2] eq "north")} {
                lappend members [list $index [lrange $site 0 1]]
            }
            incr index
        }
        foreach part [spare_split $members] {
            lappend groups [list $domain [lmap member $part {lindex $member 0}]]
        }
    }
    return $groups
}

# the cluster nearest the middle of its group carries the group's gate
proc spare_gate_cluster {sites members} {
    set mx 0.0
    set my 0.0
    foreach index $members {
        set mx [expr {$mx + [lindex $sites $index 0] / [llength $members]}]
        set my [expr {$my + [lindex $sites $index 1] / [llength $members]}]
    }
    set best {}
    foreach index $members {
        set distance [expr {abs([lindex $sites $index 0] - $mx) + abs([lindex $sites $index 1] - $my)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
    }
    return [lindex $best 1]
}

# Every spare instance as {name master x y orient row} in database units,
# and every gate as {gate cluster domain members}.
proc spare_plan {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set orient_of {}
    foreach row [$block getRows] {
        dict set orient_of [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set sites [spare_sites]
    set groups [spare_groups $sites]
    set gate_of {}
    set gates {}
    set number 0
    foreach group $groups {
        lassign $group domain members
        set cluster [spare_gate_cluster $sites $members]
        dict set gate_of $cluster $number
        lappend gates [list $number $cluster $domain $members]
        incr number
    }
    set cells {}
    set index 0
    foreach site $sites {
        lassign $site x0 y0
        set rows $::spare_rows
        if {[dict exists $gate_of $index]} { lappend rows [string map [list gate spare_gate_[dict get $gate_of $index]] $::spare_gate_row] }
        set y [expr {round($y0 * $dbu)}]
        foreach row $rows {
            if {![dict exists $orient_of $y]} {
                stop "spare cluster $index at ($x0, $y0) is not on a row"
            }
            set x [expr {round($x0 * $dbu)}]
            foreach {name master} $row {
                set instance [expr {[string match spare_gate_* $name] ? $name : "spare_${index}_$name"}]
                lappend cells [list $instance $master $x $y [dict get $orient_of $y] $index]
                incr x [[[ord::get_db] findMaster $master] getWidth]
            }
            incr y [expr {round(3.78 * $dbu)}]
        }
        incr index
    }
    return [dict create sites $sites gates $gates cells $cells]
}

proc spare_nearest_net {candidates inst} {
    lassign [$inst getLocation] x y
    set best {}
    foreach candidate $candidates {
        set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $candidate 2]] }
    }
    return [lindex $best 1]
}

# A net never takes an instance's name, since the SPEF name map holds both
# and the timer drops the parasitics of such a net.
proc spare_net {name} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        stop "spare field: the name $name is taken"
    }
    return [odb::dbNet_create $block $name]
}

proc create_spare_field {} {
    set block [ord::get_db_block]
    set plan [spare_plan]

    # Timing-driven placement has buffered scan_en already, so each spare
    # takes the scan enable net of the register nearest to it.
    set enables {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SCE]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lassign [$inst getLocation] x y
            lappend enables [list $x $y [$iterm getNet]]
        }
    }
    if {[llength $enables] == 0} {
        stop "spare field: no register has its scan enable connected"
    }

    foreach cell [dict get $plan cells] {
        lassign $cell name master x y orient
        if {[$block findInst $name] ne "NULL"} {
            stop "spare field: $name exists already"
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }

    set fixed {}
    foreach site [dict get $plan sites] {
        set cluster [lsearch -exact [dict get $plan sites] $site]
        dict for {tie pins} $::spare_ties {
            set net [spare_net spare_${cluster}_${tie}_net]
            [[$block findInst spare_${cluster}_$tie] findITerm [expr {$tie eq "high" ? "L_HI" : "L_LO"}]] connect $net
            foreach pin $pins {
                lassign [split $pin /] name port
                [[$block findInst spare_${cluster}_$name] findITerm $port] connect $net
            }
            lappend fixed $net
        }
        set flop [$block findInst spare_${cluster}_flop]
        [$flop findITerm SCE] connect [spare_nearest_net $enables $flop]
    }

    foreach gate [dict get $plan gates] {
        lassign $gate number cluster domain members
        set inst [$block findInst spare_gate_$number]
        set tie [$block findInst spare_gate_${number}_low]
        set low [spare_net spare_gate_${number}_low_net]
        [$tie findITerm L_LO] connect $low
        [$inst findITerm GATE] connect $low
        lappend fixed $low
        [$inst findITerm SCE] connect [spare_nearest_net $enables $inst]
        [$inst findITerm CLK] connect [[$block findBTerm $domain] getNet]
        set clock [spare_net spare_clock_$number]
        $clock setSigType CLOCK
        [$inst findITerm GCLK] connect $clock
        foreach member $members {
            [[$block findInst spare_${member}_flop] findITerm CLK] connect $clock
        }
    }

    # supplies first, since global_connect skips cells marked dont_touch
    global_connect

    # Gates, ties and diodes keep their pins for good. The flip-flops and
    # clock gates stay free: stitching and the tree builder connect them.
    set held 0
    foreach cell [dict get $plan cells] {
        set master [lindex $cell 1]
        if {$master in [list $::spare_flop_master sg13g2_slgcp_1]} continue
        [$block findInst [lindex $cell 0]] setDoNotTouch 1
        incr held
    }
    foreach net $fixed { $net setDoNotTouch 1 }
    puts [format "spare field: %d clusters, %d cells, %d clock gates, %d cells and %d tie nets held" \
        [llength [dict get $plan sites]] [llength [dict get $plan cells]] [llength [dict get $plan gates]] $held [llength $fixed]]
    return $plan
}

# the wide derivative's banks stand in rows along the north and south edges
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "freeport_azr_wide"} {
    source [file join [file dirname [info script]] spares_wide.tcl]
}
