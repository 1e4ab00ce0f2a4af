# Revision B, first step: the netlist edit and the placement of the new
# cells on the metal level's final layout. Round half to even needs a tie
# flag for each of I and Q, registered at S6, built from a zero test of bits
# 13 to 2 of the S5 pair and an S5 register of the zero test of bits 1 and 0,
# which the S5 tree no longer forms. REVISION joins hrdata[8].
#
# Every cell of the start keeps its place. A new cell takes fill sites
# beside the cells that it reads and drives, and the fill is put back round
# it. The nets are found by the names of their RTL registers, so the same
# script serves both metal levels. The second step, eco/revb_route.tcl,
# routes the changed nets.

source [file join [file dirname [info script]] metal_start.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] revb_fill.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set new_cells {}
set changed_nets {}
set fix_insts {}
set connections 0

proc fixed {inst} {
    if {[db_name $inst] ni $::fix_insts} { lappend ::fix_insts [db_name $inst] }
}

# a new cell with its pins on nets, as {pin net ...}
proc cell {master name pins} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        stop "the name $name is taken"
    }
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} { stop "the kit has no $master" }
    set inst [odb::dbInst_create $block $library_cell $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { stop "$master has no pin $pin" }
        $iterm connect $net
        changed $net
        incr ::connections
    }
    foreach {pin supply} {VDD VDD VSS VSS} {
        [$inst findITerm $pin] connect [$block findNet $supply]
    }
    lappend ::new_cells $inst
    fixed $inst
    return $inst
}

# a gate with one output, which drives a new net of the given name
proc gate {master name inputs} {
    set outputs {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} { lappend outputs [$mterm getName] }
    }
    if {[llength $outputs] != 1} { stop "$master has [llength $outputs] outputs" }
    set net [new_net $name]
    cell $master ${name}_gate [concat $inputs [list [lindex $outputs 0] $net]]
    return $net
}

# move a pin of the design from its net to another
proc move_pin {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    changed $old
    changed $net
    fixed [$iterm getInst]
    note "move [pin_name $iterm] from [db_name $old] to [db_name $net]"
    incr ::connections
}

# sum of two 2-bit numbers {bit1 bit0} modulo 4
proc add_two_bits {name x y} {
    lassign $x x1 x0
    lassign $y y1 y0
    set low [gate sg13g2_xor2_1 ${name}_0 [list A $x0 B $y0]]
    set carry [gate sg13g2_and2_1 ${name}_carry [list A $x0 B $y0]]
    set half [gate sg13g2_xor2_1 ${name}_half [list A $x1 B $y1]]
    set high [gate sg13g2_xor2_1 ${name}_1 [list A $half B $carry]]
    return [list $high $low]
}

proc loads_count {net} {
    return [llength [loads_of $net]]
}

# a scan flip-flop of the design's type on a tie-high reset; its clock,
# scan enable and scan input are joined after placement
proc register_cell {name d} {
    set q [new_net $name]
    set tie [new_net ${name}_reset]
    cell sg13g2_tiehi ${name}\$_DFF_P__tie [list L_HI $tie]
    cell sg13g2_sdfrbpq_1 ${name}\$_DFF_P_ [list D $d RESET_B $tie Q $q]
    return $q
}

# the clock leaves that reach the registers of a stage, with their loads
proc stage_leaves {patterns} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
        set name [db_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set leaves [$clock getNet] 1
                break
            }
        }
    }
    return [dict keys $leaves]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $::new_cells [$iterm getInst]] >= 0} continue
        lassign [centre_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { return {} }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the net among candidates with room for one more load under the fanout
# limit of eight whose pins lie nearest to a point
proc nearest_with_room {candidates point} {
    set best ""
    foreach net $candidates {
        if {[loads_count $net] >= 8} continue
        set here [distance [net_centre $net] $point]
        if {$best eq "" || $here < [lindex $best 0]} { set best [list $here $net] }
    }
    if {$best eq ""} { stop "no net of [llength $candidates] candidates has room for another load" }
    return [lindex $best 1]
}

# the start

estimate_parasitics -placement
set start_chains [trace_chains]
note "start chains: [join [lmap chain $start_chains {llength [lindex $chain 1]}] {, }] flops"

# nets of the design
set scan_enable_nets {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![string match spare_* [db_name $inst]]} {
        dict set scan_enable_nets [$pin getNet] 1
    }
}
set scan_enable_nets [dict keys $scan_enable_nets]
set leaves(s5) [stage_leaves {u_mac.tree_sum_* u_mac.tree_carry_*}]
set leaves(s6) [stage_leaves {u_mac.sum_i* u_mac.sum_q*}]
note "S5 clock leaves: [join [lmap net $leaves(s5) {string cat [db_name $net] " (" [loads_count $net] ")"}] {, }]"
note "S6 clock leaves: [join [lmap net $leaves(s6) {string cat [db_name $net] " (" [loads_count $net] ")"}] {, }]"
set select [status_select {u_crossings.u_sync_pulse_error.q u_crossings.u_sync_frame_error.q}]
set hrdata_pin [read_join_pin hrdata\[8\]]
note "STATUS select: [db_name $select] ([loads_count $select] loads); hrdata\[8\] joined at [pin_name $hrdata_pin] on [db_name [$hrdata_pin getNet]]"
global_route -start_incremental

# The STATUS select already drives the fanout limit of eight, so the join
# takes a copy of the gate that drives it, on the same inputs.
if {[loads_count $select] >= 8} {
    set select_driver [[driver_of $select] getInst]
    set inputs {}
    foreach iterm [$select_driver getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[loads_count [$iterm getNet]] >= 8} {
            stop "[pin_name $iterm] of the STATUS select's driver is on a net with eight loads"
        }
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set select [gate [[$select_driver getMaster] getName] revb_status_select $inputs]
    note "STATUS select copied from [db_name $select_driver] ([[$select_driver getMaster] getName])"
}

# tie flag of each channel
set registers {}
foreach channel {i q} {
    # bits 1 and 0 of the six S4 partial sums, added modulo 4
    set numbers {}
    for {set tap 0} {$tap < 6} {incr tap} {
        set low [expr {32 * $tap}]
        lappend numbers [list [q_of u_mac.partial_sum_$channel\[[expr {$low + 1}]\]] [q_of u_mac.partial_sum_$channel\[$low\]]]
    }
    set pair_0 [add_two_bits revb_low_${channel}_01 [lindex $numbers 0] [lindex $numbers 1]]
    set pair_1 [add_two_bits revb_low_${channel}_23 [lindex $numbers 2] [lindex $numbers 3]]
    set pair_2 [add_two_bits revb_low_${channel}_45 [lindex $numbers 4] [lindex $numbers 5]]
    set quad [add_two_bits revb_low_${channel}_0123 $pair_0 $pair_1]

    # x + y = 0 modulo 4 exactly when x0 = y0 and x1 = y1 xor x0
    lassign $quad x1 x0
    lassign $pair_2 y1 y0
    set differ_0 [gate sg13g2_xor2_1 revb_low_${channel}_differ_0 [list A $x0 B $y0]]
    set half [gate sg13g2_xor2_1 revb_low_${channel}_differ_half [list A $x1 B $y1]]
    set differ_1 [gate sg13g2_xor2_1 revb_low_${channel}_differ_1 [list A $half B $x0]]
    set low_zero [gate sg13g2_nor2_1 revb_low_${channel}_zero [list A $differ_0 B $differ_1]]

    # A + B is 0 in bits 13 to 2 exactly when bit 2 of A xor B is 0 and bit i
    # of A xor B equals bit i-1 of A or B above it
    set misses {}
    set previous_or ""
    for {set bit 2} {$bit <= 13} {incr bit} {
        set a [q_of u_mac.tree_sum_$channel\[$bit\]]
        set b [q_of u_mac.tree_carry_$channel\[$bit\]]
        set propagate [gate sg13g2_xor2_1 revb_tie_${channel}_propagate_$bit [list A $a B $b]]
        if {$previous_or eq ""} {
            lappend misses $propagate
        } else {
            lappend misses [gate sg13g2_xor2_1 revb_tie_${channel}_miss_$bit [list A $propagate B $previous_or]]
        }
        if {$bit < 13} {
            set previous_or [gate sg13g2_or2_1 revb_tie_${channel}_or_$bit [list A $a B $b]]
        }
    }
    set groups {}
    foreach group {0 1 2} {
        set inputs [lrange $misses [expr {4 * $group}] [expr {4 * $group + 3}]]
        lappend groups [gate sg13g2_nor4_1 revb_tie_${channel}_clear_$group [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3]]]
    }

    set low_q [register_cell u_mac.low_bits_zero_$channel $low_zero]
    set tie_d [gate sg13g2_and4_1 revb_tie_${channel}_next [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D $low_q]]
    set tie_q [register_cell u_mac.tie_$channel $tie_d]
    lappend registers [list u_mac.low_bits_zero_$channel s5] [list u_mac.tie_$channel s6]

    # round: bit 0 of the S6 sum AND NOT tie, ahead of the clip select
    set sum_bit [q_of u_mac.sum_$channel\[0\]]
    set rounded [gate sg13g2_nor2b_1 revb_rounded_$channel [list A $tie_q B_N $sum_bit]]
    foreach load [loads_of $sum_bit] {
        if {[[$load getMTerm] getName] eq "SCD" || [lsearch -exact $new_cells [$load getInst]] >= 0} continue
        move_pin $load $rounded
    }
}

# REVISION: the joined input falls to 0 when STATUS is addressed, so the
# NAND gives hrdata[8] = 1
set old_read [$hrdata_pin getNet]
set joined [gate sg13g2_nor2b_1 revb_hrdata_8 [list A $select B_N $old_read]]
move_pin $hrdata_pin $joined
note "[llength $new_cells] cells and $connections connections made"

# placement

read_fill

# Targets: each new cell at the mean of the cells on its signal nets, the
# new ones by their targets, in a few rounds. Clock, scan enable and reset
# pins are left out, since their nets are chosen apart.
proc aim_cells {held} {
    for {set round 0} {$round < 12} {incr round} {
        foreach inst $::new_cells {
            if {$inst in $held} continue
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in {CLK SCE RESET_B VDD VSS}} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    if {[dict exists $::target $peer]} {
                        set point [dict get $::target $peer]
                        if {$point eq ""} continue
                    } else {
                        set point [centre_of $peer]
                    }
                    lappend xs [lindex $point 0]
                    lappend ys [lindex $point 1]
                }
            }
            if {[llength $xs]} {
                dict set ::target $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
    }
}

set target {}
foreach inst $new_cells {
    dict set target $inst {}
}
aim_cells {}

# A new register joins the leaf of its own stage with room that lies nearest
# to its logic, one new register a leaf while another leaf has room, and is
# placed among that leaf's pins. Placed by its logic alone, one register of
# the first layout hung 250 um from its leaf and broke the clock-pin slew.
set held {}
set leaf_of {}
foreach entry $registers {
    lassign $entry name stage
    set flop [$block findInst ${name}\$_DFF_P_]
    set untaken {}
    foreach net $leaves($stage) {
        if {$net ni [dict values $leaf_of] && [loads_count $net] < 8} { lappend untaken $net }
    }
    if {![llength $untaken]} { set untaken $leaves($stage) }
    set leaf [nearest_with_room $untaken [dict get $target $flop]]
    [$flop findITerm CLK] connect $leaf
    changed $leaf
    dict set leaf_of $name $leaf
    dict set target $flop [net_centre $leaf]
    lappend held $flop
}
aim_cells $held

foreach inst $new_cells {
    if {[dict get $target $inst] eq ""} { stop "[db_name $inst] has no place to aim at" }
}

# registers and the cells with the most placed neighbours first
set placed {}
foreach inst $new_cells {
    lassign [dict get $target $inst] tx ty
    set point [place_in_fill $inst [expr {round($tx * $dbu)}] [expr {round($ty * $dbu)}]]
    dict set placed [db_name $inst] [list [[$inst getMaster] getName] {*}$point [expr {[distance $point [dict get $target $inst]]}]]
}
note "fill taken out: [llength $removed_fill] cells; fill put back: [llength $added_fill] cells"

# clock, scan enable and chain of each new register
set stitched {}
foreach entry $registers {
    lassign $entry name stage
    set flop [$block findInst ${name}\$_DFF_P_]
    set point [centre_of $flop]
    set leaf [dict get $leaf_of $name]
    set enable_net [nearest_with_room $scan_enable_nets $point]
    [$flop findITerm SCE] connect $enable_net
    changed $enable_net

    # after the nearest register of the same stage whose Q drives the scan
    # input of the next flip-flop directly, where that one is no spare
    set best ""
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] >= 0 || [string match spare_* [db_name $inst]]} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] ni $leaves($stage) || [$inst findITerm Q] eq "NULL"} continue
        set next ""
        foreach load [loads_of [[$inst findITerm Q] getNet]] {
            if {[[$load getMTerm] getName] eq "SCD" && ![string match spare_* [db_name [$load getInst]]]} { set next $load }
        }
        if {$next eq ""} continue
        set here [distance [centre_of $inst] $point]
        if {$best eq "" || $here < [lindex $best 0]} { set best [list $here $inst $next] }
    }
    if {$best eq ""} { stop "no register of stage $stage for $name to follow in its chain" }
    lassign $best - previous next
    set previous_q [[$previous findITerm Q] getNet]
    [$flop findITerm SCD] connect $previous_q
    changed $previous_q
    move_pin $next [[$flop findITerm Q] getNet]
    dict set stitched [db_name $flop] [db_name $previous]
    note [format "%s: clock leaf %s (%d loads, driver %.0f um away), scan enable %s (%d loads), chain after %s, %.0f um away" $name [db_name $leaf] \
        [loads_count $leaf] [distance [centre_of [[driver_of $leaf] getInst]] $point] [db_name $enable_net] [loads_count $enable_net] [db_name $previous] [lindex $best 0]]
}

# the chains, each with its new registers after their neighbours
set chains [trace_chains]
set lines {}
foreach chain $start_chains {
    lassign $chain index flops
    # A register stitched after the same neighbour as an earlier one goes
    # between the two, so the later one comes first.
    set expected {}
    foreach flop $flops {
        lappend expected [db_name $flop]
        set following {}
        dict for {new previous} $stitched {
            if {$previous eq [db_name $flop]} { set following [linsert $following 0 $new] }
        }
        lappend expected {*}$following
    }
    set traced [lmap flop [lindex [lsearch -inline -index 0 -integer $chains $index] 1] {db_name $flop}]
    if {$traced ne $expected} {
        stop "chain $index of the edited layout does not hold the new registers after their neighbours"
    }
    lassign [clock_source [[lindex $flops 0] findITerm CLK]] port inverted
    lappend lines "chain $index scan_in\[$index\] scan_out\[$index\] $port [expr {$inverted ? "fall" : "rise"}] [llength $expected]" {*}$expected
    note "chain $index: [llength $flops] flops, [llength $expected] with the new registers"
}

# fanout limit of eight on every changed net
foreach net $changed_nets {
    if {[loads_count $net] > 8} {
        stop "[db_name $net] would drive [loads_count $net] loads, over the kit's fanout limit of eight"
    }
}

# report and database
foreach inst $new_cells {
    lassign [dict get $placed [db_name $inst]] master x y off
    note [format "added %s (%s) at %.2f %.2f um, %.0f um from its target" [db_name $inst] $master $x $y $off]
}
note "nets to route: [llength $changed_nets] ([unroute $changed_nets] of them had wires, now removed)"
global_route -end_incremental -congestion_report_file [out_file 1_edit_congestion.rpt]
check_guides

set channel [open [out_file 1_changed_nets.txt] w]
puts $channel [join [lmap net $changed_nets {db_name $net}] "\n"]
close $channel
set channel [open [out_file 1_fix_insts.txt] w]
puts $channel [join $fix_insts "\n"]
close $channel
set channel [open [out_file 1_fill.txt] w]
puts $channel [join [concat [lmap name $removed_fill {string cat "removed " $name}] [lmap name $added_fill {string cat "added " $name}]] "\n"]
close $channel
set channel [open [out_file 1_cells.txt] w]
puts $channel [join [lmap inst $new_cells {string cat "added " [db_name $inst]}] "\n"]
close $channel
set channel [open [out_file scan_chains.txt] w]
puts $channel [join $lines "\n"]
close $channel
write_db [out_file 1_edit.odb]
set channel [open [out_file 1_edit_report.txt] w]
puts $channel [join $report "\n"]
close $channel
note [format "edit done in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
