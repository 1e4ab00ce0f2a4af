source [file join [file dirname [info script]] settings_wide.tcl]

# trunk geometry
# The south row of banks closes the south band off from the band, except at
# the 20 um gaps between neighbours and east of the row. The trunk runs east
# along the south band to the opening that gives the shortest way to the
# middle of the register field, north through it and on to that middle,
# keeping clear of the weight SRAMs. No cell can stand in a gap, so a buffer
# at its foot drives the wire through it to one at its head.
proc um_box {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc crosses {from to boxes} {
    lassign $from x1 y1
    lassign $to x2 y2
    set low_x [expr {min($x1, $x2)}]
    set high_x [expr {max($x1, $x2)}]
    set low_y [expr {min($y1, $y2)}]
    set high_y [expr {max($y1, $y2)}]
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$low_x < $bx2 && $bx1 < $high_x && $low_y < $by2 && $by1 < $high_y} { return 1 }
        if {$low_x == $high_x && $bx1 < $low_x && $low_x < $bx2 && $low_y < $by2 && $by1 < $high_y} { return 1 }
        if {$low_y == $high_y && $by1 < $low_y && $low_y < $by2 && $low_x < $bx2 && $bx1 < $high_x} { return 1 }
    }
    return 0
}

set south_row {}
set north_row {}
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [um_box [$inst getBBox]] x1 y1 x2 y2
    lappend keep_outs [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
    if {[[$inst getMaster] getName] ne $bank_master} continue
    if {[$inst getOrient] eq "MX"} {
        lappend south_row [list $x1 $y1 $x2 $y2]
    } else {
        lappend north_row [list $x1 $y1 $x2 $y2]
    }
}
set south_row [lsort -real -index 0 $south_row]
set band_bottom [tcl::mathfunc::max {*}[lmap box $south_row {lindex $box 3}]]
set band_top [tcl::mathfunc::min {*}[lmap box $north_row {lindex $box 1}]]

set openings {}
foreach left [lrange $south_row 0 end-1] right [lrange $south_row 1 end] {
    if {[lindex $right 0] > [lindex $left 2]} {
        lappend openings [expr {([lindex $left 2] + [lindex $right 0]) / 2.0}]
    }
}
lappend openings [expr {[lindex $south_row end 2] + $macro_halo + 20.0}]

set field [lmap sink [loads_of $tree_root] {
    if {[[[$sink getInst] getMaster] isBlock]} continue
    centre_of [$sink getInst]
}]
set xs [lmap point $field {lindex $point 0}]
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set centre_y [expr {($band_bottom + $band_top) / 2.0}]
set band_y [expr {[$core yMin] / double($dbu) + $south_band / 2.0}]
set head_y [expr {$band_bottom + $macro_halo + 5.0}]
lassign [port_location [get_full_name [get_property [get_clocks $tree_clock] sources]]] port_x port_y
set root_x [expr {max($port_x, [$core xMin] / double($dbu) + 5.0)}]

set best {}
foreach opening $openings {
    set route [list [list $opening $head_y] [list $opening $centre_y] [list $centre_x $centre_y]]
    if {[crosses [lindex $route 0] [lindex $route 1] $keep_outs] || [crosses [lindex $route 1] [lindex $route 2] $keep_outs]} continue
    set length [expr {abs($opening - $root_x) + $centre_y - $band_y + abs($centre_x - $opening)}]
    # of two equal ways, the one that runs longer in the south band
    set rank [list [expr {round($length)}] [expr {abs($centre_x - $opening)}]]
    if {$best eq "" || [lindex $rank 0] < [lindex $best 0 0] || ([lindex $rank 0] == [lindex $best 0 0] && [lindex $rank 1] < [lindex $best 0 1])} {
        set best [list $rank $length $opening]
    }
}
if {$best eq ""} {
    stop "no opening in the south row of banks leads clear of the macros to the middle of the band"
}
lassign $best - length opening

set trunk_points {}
set foot [expr {abs($opening - $root_x)}]
set count [expr {max(1, int(ceil($foot / $trunk_spacing)))}]
for {set stage 1} {$stage <= $count} {incr stage} {
    lappend trunk_points [list [expr {$root_x + ($opening - $root_x) * $stage / $count}] $band_y]
}
set waypoints [list [list $root_x $band_y] [list $opening $band_y]]
set upper [list [list $opening $head_y] [list $opening $centre_y] [list $centre_x $centre_y]]
set rest [expr {$centre_y - $head_y + abs($centre_x - $opening)}]
set count [expr {max(1, int(ceil($rest / $trunk_spacing)))}]
lappend trunk_points [list $opening $head_y]
for {set stage 1} {$stage <= $count} {incr stage} {
    lappend trunk_points [point_along $upper [expr {$rest * $stage / $count}]]
}
lappend waypoints {*}$upper
puts [format "trunk from (%.0f, %.0f) east to x = %.0f, north through the bank row to y = %.0f and on to the centre at (%.0f, %.0f) um" \
    $root_x $band_y $opening $centre_y $centre_x $centre_y]

# late gates
# A gate whose registers lie far apart gets a deep subtree from the builder.
# The spare gates serve up to eight clusters each, and their registers in
# the south band came 0.4 to 0.5 ns after the mean of all registers, over
# the skew limit. A gate whose latest register comes more than 0.2 ns after
# that mean is moved up the gate tree, one buffer at a time, while the net
# above has room. The saving of each step is that buffer's delay, and a
# second pass on the new estimate takes what the first left.
set lift_margin 0.2e-9

proc latest_below {gate} {
    set pins [lmap pin [gated_sinks $gate] {list $pin rise}]
    return [tcl::mathfunc::max {*}[dict values [dict get [sink_latencies $::tree_clock $pins] slow]]]
}

proc lift_late_gates {} {
    set mean [slow_latency [lmap sink [clock_sinks $::tree_port] {lindex $sink 0}]]
    for {set pass 1} {$pass <= 2} {incr pass} {
        set lifted 0
        foreach gate $::gates {
            set late [expr {[latest_below $gate] - $mean}]
            set steps 0
            while {$late > $::lift_margin} {
                set net [$gate getNet]
                if {$net eq $::centre_net} break
                set driver [driver_of $net]
                if {$driver eq "NULL" || [string match *dbBTerm* $driver]} break
                set cell [liberty_cell [[$driver getInst] getMaster]]
                if {$cell eq "" || ![$cell is_buffer]} break
                set above [[input_of [$driver getInst]] getNet]
                if {[llength [loads_of $above]] >= $::fanout} break
                set saving [expr {[slow_latency [list [pin_of $driver]]] - [slow_latency [list [pin_of [driver_of $above]]]]}]
                $gate disconnect
                $gate connect $above
                set late [expr {$late - $saving}]
                incr steps
            }
            if {$steps} {
                incr lifted
                puts [format "gate %s lifted %d levels in pass %d, to %s" [db_name [$gate getInst]] $steps $pass [[$gate getNet] getName]]
            }
        }
        if {!$lifted} break
        estimate_parasitics -placement
    }
}

# bank taps
# The 1024 x 32 bank leaves only about 0.23 ns of its read cycle for the wire
# and the clock difference, and the register-tree leaves along the pin
# strips have no room for a macro. Each bank's macro therefore takes its
# clock from the net that feeds its capture gate, through a chain of buffers
# beside its clock pin that ends just ahead of the earliest capture register.
# Macro and capture registers then share their tree down to that net.
set capture_lead 0.1e-9
set chain_master sg13g2_buf_2
set chain_limit 6
set chain_count 0

proc capture_gate_of {macro} {
    set name [string map {u_sram.u_macro u_capture_gate.u_cell} [db_name $macro]]
    set gate [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$gate eq "NULL"} {
        stop "no capture gate $name for [db_name $macro]"
    }
    return $gate
}

proc earliest_capture {macro} {
    set gate [capture_gate_of $macro]
    set pins [lmap sink [clock_sinks [[[output_of $gate] getNet] getName]] {list [lindex $sink 0] rise}]
    return [tcl::mathfunc::min {*}[dict values [dict get [sink_latencies $::tree_clock $pins] slow]]]
}

proc chain_buffer {sink x y} {
    incr ::chain_count
    set buffer [place_cell clock_capture_buffer_$::chain_count $::chain_master $x $y]
    set below [new_clock_net clock_capture_net_$::chain_count]
    set net [$sink getNet]
    $sink disconnect
    [input_of $buffer] connect $net
    [output_of $buffer] connect $below
    $sink connect $below
    return $buffer
}

proc unchain_buffer {sink buffer} {
    set below [$sink getNet]
    set net [[input_of $buffer] getNet]
    $sink disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
    $sink connect $net
}

# All banks grow their chains together, one buffer a round, so that each
# round needs one estimate.
proc tap_at_capture {sinks} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set state {}
    foreach sink $sinks {
        set macro [$sink getInst]
        set gate [capture_gate_of $macro]
        set feed [[clock_input_of $gate] getNet]
        if {[llength [loads_of $feed]] >= $::fanout} {
            stop "[$feed getName], which feeds [db_name $gate], has no room for the tap of [db_name $macro]"
        }
        set earliest [earliest_capture $macro]
        set box [$sink getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        $sink connect $feed
        dict set state $sink [dict create feed $feed earliest $earliest x $x y $y chain {} open 1]
    }
    estimate_parasitics -placement
    for {set round 1} {$round <= $::chain_limit} {incr round} {
        set grown 0
        dict for {sink tap} $state {
            if {![dict get $tap open]} continue
            set latency [slow_latency [list [pin_of $sink]]]
            if {$latency >= [dict get $tap earliest] - $::capture_lead - 0.04e-9} {
                dict set state $sink open 0
                continue
            }
            dict set state $sink chain [concat [dict get $tap chain] [chain_buffer $sink [dict get $tap x] [dict get $tap y]]]
            incr grown
        }
        if {!$grown} break
        estimate_parasitics -placement
        dict for {sink tap} $state {
            if {![dict get $tap open] || [slow_latency [list [pin_of $sink]]] <= [dict get $tap earliest] - 0.02e-9} continue
            unchain_buffer $sink [lindex [dict get $tap chain] end]
            dict set state $sink chain [lrange [dict get $tap chain] 0 end-1]
            dict set state $sink open 0
        }
    }
    detailed_placement
    estimate_parasitics -placement
    dict for {sink tap} $state {
        puts [format "tap %-44s %d buffers from %-40s %.3f ns, earliest capture %.3f ns" [db_name [$sink getInst]] \
            [llength [dict get $tap chain]] [[dict get $tap feed] getName] [expr {[slow_latency [list [pin_of $sink]]] * 1e9}] \
            [expr {[dict get $tap earliest] * 1e9}]]
    }
}

# Each bank's macro clock against its earliest capture register at the slow
# corner, and a finding for every bank whose macro comes later.
proc late_macros {held} {
    set findings {}
    foreach sink $held {
        set macro [$sink getInst]
        if {[[$macro getMaster] getName] ne $::bank_master} continue
        set clock [slow_latency [list [pin_of $sink]]]
        set capture [earliest_capture $macro]
        set line [format "capture %-34s macro %.3f ns  earliest capture %.3f ns  lead %.3f ns" \
            [db_name $macro] [expr {$clock * 1e9}] [expr {$capture * 1e9}] [expr {($capture - $clock) * 1e9}]]
        puts $line
        if {$clock > $capture} { lappend findings $line }
    }
    return $findings
}

# far registers
# The builder's H-tree for a gate of about 32 registers puts its leaf
# buffers at the branch points, up to 640 um from their registers, and in
# R37 a leaf in the band fed three spare registers in the south band
# through a 20 um gap between banks (239 fF, 152 ps at typical). A leaf
# buffer that stands more than 120 um from the middle of its registers is
# moved there. A register still more than 400 um from it, or one that the
# wire can reach only round a macro, then gets a leaf buffer of its own
# beside it, driven from the net above that leaf, so it stays at the leaf's
# depth. Far registers within 120 um of each other share one. At 250 um the
# spare registers, one a cluster and about 240 um apart, all moved, and the
# long wires to their new buffers made them the latest sinks, at 3.01 ns.
# Where the net above is full, the far registers join the sibling leaf
# nearest to them that has room, at the same depth. A buffer hung from the
# leaf itself is a level deeper, and in R46 its two registers came 0.25 ns
# after every other register once routed, over both limits.
set far_reach 400.0
set far_share 120.0

proc nearest_sibling {above net members} {
    lassign [middle_of $members] mx my
    set best {}
    foreach load [loads_of $above] {
        set inst [$load getInst]
        set cell [liberty_cell [$inst getMaster]]
        if {$cell eq "" || ![$cell is_buffer]} continue
        set sibling [[output_of $inst] getNet]
        if {$sibling eq "NULL" || $sibling eq $net} continue
        if {[llength [loads_of $sibling]] + [llength $members] > $::fanout} continue
        # a leaf not yet moved to its registers is judged where it will stand
        set registers [lmap sibling_load [loads_of $sibling] {$sibling_load getInst}]
        set place [expr {[llength $registers] ? [middle_of $registers] : [centre_of $inst]}]
        if {[round_macro $place [list $mx $my]]} continue
        set distance [expr {abs([lindex $place 0] - $mx) + abs([lindex $place 1] - $my)}]
        if {$distance > $::far_reach} continue
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $sibling] }
    }
    return [lindex $best 1]
}

proc round_macro {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    set bend_a [list $x2 $y1]
    set bend_b [list $x1 $y2]
    return [expr {([crosses $from $bend_a $::keep_outs] || [crosses $bend_a $to $::keep_outs]) &&
        ([crosses $from $bend_b $::keep_outs] || [crosses $bend_b $to $::keep_outs])}]
}

proc move_far_registers {} {
    set relocated 0
    set moved 0
    set buffers 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} continue
        set leaf [$driver getInst]
        set cell [liberty_cell [$leaf getMaster]]
        if {$cell eq "" || ![$cell is_buffer]} continue
        set above [[input_of $leaf] getNet]
        set registers {}
        foreach load [loads_of $net] {
            set inst [$load getInst]
            if {[$inst findITerm Q] eq "NULL"} {
                # a falling-edge register's clock inverter stands beside it
                set load_cell [liberty_cell [$inst getMaster]]
                if {$load_cell eq "" || ![$load_cell is_inverter] || [[output_of $inst] getNet] eq "NULL"} continue
            }
            lappend registers $load
        }
        if {![llength $registers]} continue
        set origin [centre_of $leaf]
        lassign [middle_of [lmap load $registers {$load getInst}]] mx my
        if {abs($mx - [lindex $origin 0]) + abs($my - [lindex $origin 1]) > $::far_share} {
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            $leaf setLocation [expr {round($mx * $dbu)}] [expr {round($my * $dbu)}]
            incr relocated
            set origin [centre_of $leaf]
        }
        set far {}
        foreach load $registers {
            set inst [$load getInst]
            set place [centre_of $inst]
            set distance [expr {abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])}]
            if {$distance > $::far_reach || [round_macro $origin $place]} {
                dict set far $inst $load
            }
        }
        if {![dict size $far]} continue
        foreach members [cut_by_halves [dict keys $far] $::fanout $::far_share 1] {
            set feed $above
            if {[llength [loads_of $above]] >= $::fanout} {
                set sibling [nearest_sibling $above $net $members]
                if {$sibling ne ""} {
                    foreach inst $members {
                        set pin [dict get $far $inst]
                        $pin disconnect
                        $pin connect $sibling
                        incr moved
                    }
                    puts [format "far registers: %d of %s moved to the sibling leaf %s, since the net above is full" \
                        [llength $members] [$net getName] [$sibling getName]]
                    continue
                }
                set feed $net
            }
            incr buffers
            set buffer [place_cell clock_far_buffer_$buffers $::leaf_master {*}[middle_of $members]]
            set below [new_clock_net clock_far_$buffers]
            [output_of $buffer] connect $below
            [input_of $buffer] connect $feed
            foreach inst $members {
                set pin [dict get $far $inst]
                $pin disconnect
                $pin connect $below
                incr moved
            }
            puts [format "far registers: %d of %s moved to %s on %s, %s" [llength $members] [$net getName] \
                [$buffer getName] [$feed getName] [expr {$feed eq $above ? "the net above" : "the leaf itself, since the net above is full"}]]
        }
    }
    puts "leaf buffers moved to their registers: $relocated; far registers moved: $moved, to $buffers leaf buffers"
}
