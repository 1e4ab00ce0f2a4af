# STATUS bit 7 CLIPPED made from the spare field in Metal1 to Metal5 alone:
# every cell keeps its place, and only pins of spares and one pin of the
# hrdata[7] cone change nets. The same script serves the ECO level and the
# speed grade, since the clusters stand at the same places in both and the
# design's nets are found by the names of their RTL registers.
#
# The start, the routing of the changed nets with every other wire held,
# the antenna cure with the clusters' diodes, the checks and the views are
# those of the metal-only procedure (eco/metal_start.tcl and
# eco/metal_route.tcl), so this file holds only the mapping.

source [file join [file dirname [info script]] metal_start.tcl]
source [file join [file dirname [info script]] names.tcl]

set used_list [file join $project_dir eco clip spares_used.txt]

# clusters, numbered as in the spare field of every level
set detect_i 40
set detect_q 37
set sticky 37
set run_clear 14
set sync_first 14
set sync_second 11
set read_join 14
set dsp_enable 33
# The clear of RUN rising runs about 1,300 um from the pulse writer to the
# sticky flag. In one piece its Metal3 broke the antenna rule even with both
# diodes of the flag's cluster, so it is repeated in four clusters on the
# way, none of them more than about 310 um from the next.
set run_clear_repeaters {23 26 28 34}

# names

proc spare_pin {name} {
    lassign [split $name /] inst pin
    set cell [[ord::get_db_block] findInst $inst]
    if {$cell eq "NULL" || [$cell findITerm $pin] eq "NULL"} {
        stop "no spare pin $name"
    }
    if {[db_name $cell] ni $::used_cells} {
        stop "$inst is not in [file tail $::used_list]"
    }
    return [$cell findITerm $pin]
}

proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    return [expr {$driver ne "NULL" && [string match *dbITerm* $driver] && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}]
}

# Every net of a flip-flop's reset that comes, through buffers, from the
# same source as the reference register's reset, and the one of them with a
# load to spare under the kit's fanout limit of eight whose nearest reset
# pin lies closest to the spare.
proc reset_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} { return $net }
        set cell [liberty_cell [[$driver getInst] getMaster]]
        if {$cell eq "" || ![$cell is_buffer]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    stop "the reset of [$net getName] has no source within 32 buffers"
}

proc nearest_reset {reference spare} {
    set source [reset_source [[[register $reference] findITerm RESET_B] getNet]]
    lassign [centre_of $spare] sx sy
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [string match spare_* [db_name $inst]]} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [tie_net $net] || [llength [loads_of $net]] >= 8 || [reset_source $net] ne $source} continue
        lassign [centre_of $inst] x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { stop "no flip-flop shares the reset of $reference" }
    return [lindex $best 1]
}

# the clock gate of a spare flip-flop, behind the tree's buffers
proc group_gate {flop} {
    set net [[[[ord::get_db_block] findInst $flop] findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} break
        set inst [$driver getInst]
        if {[regexp {^spare_gate_\d+$} [db_name $inst]]} { return [db_name $inst] }
        set cell [liberty_cell [$inst getMaster]]
        if {$cell eq "" || ![$cell is_buffer]} break
        set net [[$inst findITerm A] getNet]
    }
    stop "$flop is not clocked by a group gate of the spare field"
}

# connections
# Spares and their ties are dont_touch, which odb enforces on every
# connection, so the hold is lifted from the cells and nets that change and
# put back at the end.

set used_cells {}
set channel [open $used_list]
foreach line [split [read $channel] "\n"] {
    regsub {#.*$} $line {} line
    if {[llength $line]} { lappend used_cells [lindex $line 0] }
}
close $channel

set changed_nets {}
set fix_insts {}
set held {}
set connections 0

proc touch {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

# lift an input of a spare from its tie onto a net
proc lift {pin net} {
    set iterm [spare_pin $pin]
    set tie [$iterm getNet]
    if {![tie_net $tie]} {
        stop "$pin is not on a tie"
    }
    touch [$iterm getInst]
    touch $tie
    $iterm disconnect
    $iterm connect $net
    changed $tie
    changed $net
    if {[db_name [$iterm getInst]] ni $::fix_insts} { lappend ::fix_insts [db_name [$iterm getInst]] }
    note "lift $pin from [db_name $tie] onto [db_name $net]"
    incr ::connections
}

# join a pin that already drives or reads a net to more loads, or an open
# output of a spare to a new net
proc join_pin {pin net} {
    set iterm [spare_pin $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[tie_net $old]} { stop "$pin is on a tie, lift it instead" }
        stop "$pin is on [db_name $old] already"
    }
    touch [$iterm getInst]
    $iterm connect $net
    changed $net
    if {[db_name [$iterm getInst]] ni $::fix_insts} { lappend ::fix_insts [db_name [$iterm getInst]] }
    note "join $pin to [db_name $net]"
    incr ::connections
}

# move a pin of the design from its net to another
proc move_pin {iterm net} {
    set old [$iterm getNet]
    touch [$iterm getInst]
    touch $old
    $iterm disconnect
    $iterm connect $net
    changed $old
    changed $net
    lappend ::fix_insts [db_name [$iterm getInst]]
    note "move [pin_name $iterm] from [db_name $old] to [db_name $net]"
    incr ::connections
}

# the nets of the design
estimate_parasitics -placement
set sum_i [lmap bit {15 16 17 18 19} {q_of u_mac.sum_i\[$bit\]}]
set sum_q [lmap bit {15 16 17 18 19} {q_of u_mac.sum_q\[$bit\]}]
set valid_s6 [q_of u_mac.sample_valid]
set run [q_of u_crossings.u_sync_run.q]
set run_seen [q_of u_writer.run_seen]
set select [status_select {u_crossings.u_sync_pulse_error.q u_crossings.u_sync_frame_error.q}]
set hrdata_pin [read_join_pin hrdata\[7\]]
set hrdata_net [$hrdata_pin getNet]
set block [ord::get_db_block]
set dsp_reset [nearest_reset u_mac.sample_valid [$block findInst spare_${sticky}_flop]]
set fab_reset_first [nearest_reset u_crossings.u_sync_pulse_error.stage1 [$block findInst spare_${sync_first}_flop]]
set fab_reset_second [nearest_reset u_crossings.u_sync_pulse_error.stage1 [$block findInst spare_${sync_second}_flop]]
note "STATUS select: [db_name $select]; hrdata\[7\] joined at [pin_name $hrdata_pin] on [db_name $hrdata_net]"
note "resets: [db_name $dsp_reset] for the sticky flag, [db_name $fab_reset_first] and [db_name $fab_reset_second] for the synchronizer"
global_route -start_incremental

# clip detect of I and of Q: bits 19 to 16 not all ones (nand4) when bit 15
# is 1, not all zeros (nor4, inverted) when bit 15 is 0
foreach {channel cluster bits} [list i $detect_i $sum_i q $detect_q $sum_q] {
    set ones_n [new_net clip_${channel}_ones_n]
    set zeros [new_net clip_${channel}_zeros]
    set zeros_n [new_net clip_${channel}_zeros_n]
    set clip($channel) [new_net clip_$channel]
    foreach pin {A B C D} bit {19 18 17 16} {
        lift spare_${cluster}_nand4/$pin [lindex $bits [expr {$bit - 15}]]
        lift spare_${cluster}_nor4/$pin [lindex $bits [expr {$bit - 15}]]
    }
    join_pin spare_${cluster}_nand4/Y $ones_n
    join_pin spare_${cluster}_nor4/Y $zeros
    lift spare_${cluster}_inv_0/A $zeros
    join_pin spare_${cluster}_inv_0/Y $zeros_n
    lift spare_${cluster}_mux/S [lindex $bits 0]
    lift spare_${cluster}_mux/A1 $ones_n
    lift spare_${cluster}_mux/A0 $zeros_n
    join_pin spare_${cluster}_mux/X $clip($channel)
}

# RUN rising, as the pulse writer sees it: run and not run_seen
set run_seen_n [new_net clip_run_seen_n]
set run_start_n [new_net clip_run_start_n]
lift spare_${run_clear}_inv_1/A $run_seen
join_pin spare_${run_clear}_inv_1/Y $run_seen_n
lift spare_${run_clear}_nand2_0/A $run
lift spare_${run_clear}_nand2_0/B $run_seen_n
join_pin spare_${run_clear}_nand2_0/Y $run_start_n
set run_start_far $run_start_n
foreach cluster [concat $run_clear $run_clear_repeaters] {
    set repeated [new_net clip_run_start_n_$cluster]
    lift spare_${cluster}_buffer/A $run_start_far
    join_pin spare_${cluster}_buffer/X $repeated
    set run_start_far $repeated
}

# sticky flag: next = (flag and not RUN rising) or (valid and clipped)
set flag [[[$block findInst spare_${sticky}_flop] findITerm Q] getNet]
set set_n [new_net clip_set_n]
set hold_n [new_net clip_hold_n]
set next [new_net clip_next]
set crossing [new_net clip_crossing]
lift spare_${sticky}_o21ai/A1 $clip(i)
lift spare_${sticky}_o21ai/A2 $clip(q)
lift spare_${sticky}_o21ai/B1 $valid_s6
join_pin spare_${sticky}_o21ai/Y $set_n
lift spare_${sticky}_nand2_0/A $flag
lift spare_${sticky}_nand2_0/B $run_start_far
join_pin spare_${sticky}_nand2_0/Y $hold_n
lift spare_${sticky}_nand2_1/A $hold_n
lift spare_${sticky}_nand2_1/B $set_n
join_pin spare_${sticky}_nand2_1/Y $next
lift spare_${sticky}_flop/D $next
lift spare_${sticky}_flop/RESET_B $dsp_reset
lift spare_${sticky}_buffer/A $flag
join_pin spare_${sticky}_buffer/X $crossing

# two-register synchronizer on clk_fab
set first [[[$block findInst spare_${sync_first}_flop] findITerm Q] getNet]
set flag_fab [[[$block findInst spare_${sync_second}_flop] findITerm Q] getNet]
lift spare_${sync_first}_flop/D $crossing
lift spare_${sync_first}_flop/RESET_B $fab_reset_first
lift spare_${sync_second}_flop/D $first
lift spare_${sync_second}_flop/RESET_B $fab_reset_second

# read data: the joined input falls to 0 when STATUS is addressed and the
# flag is set, so the NAND gives hrdata[7] = 1
set read_n [new_net clip_read_n]
set joined [new_net clip_hrdata_7]
lift spare_${read_join}_nand2_1/A $select
lift spare_${read_join}_nand2_1/B $flag_fab
join_pin spare_${read_join}_nand2_1/Y $read_n
lift spare_${read_join}_and2/A $hrdata_net
lift spare_${read_join}_and2/B $read_n
join_pin spare_${read_join}_and2/X $joined
move_pin $hrdata_pin $joined

# clock enables: a spare inverter whose input stays on its low tie gives
# the 1, since every tie already drives eight loads
if {[group_gate spare_${sync_second}_flop] ne [group_gate spare_${sync_first}_flop]} {
    stop "the synchronizer's flip-flops are on two gates"
}
foreach {cluster domain} [list $sticky clk_dsp $sync_first clk_fab] {
    set gate_name [group_gate spare_${cluster}_flop]
    set enable_cluster [expr {$domain eq "clk_dsp" ? $dsp_enable : $run_clear}]
    set enable [new_net clip_enable_$domain]
    join_pin spare_${enable_cluster}_inv_0/Y $enable
    lift $gate_name/GATE $enable
}

# every cell of the list is used, and no other spare
# The diodes on the list are those that the antenna cure took at either
# level, and it takes no other.
foreach name $used_cells {
    if {$name ni $fix_insts && ![string match *_diode_* $name]} { stop "$name is in [file tail $used_list] but the fix does not use it" }
}
foreach name $fix_insts {
    if {[string match spare_* $name] && $name ni $used_cells} { stop "$name is used but not listed" }
}
foreach net $changed_nets {
    if {[llength [loads_of $net]] > 8} {
        stop "[db_name $net] would drive [llength [loads_of $net]] loads, over the kit's fanout limit of eight"
    }
}
foreach object $held { $object setDoNotTouch 1 }
note "$connections connections, [llength $fix_insts] cells, [llength $changed_nets] nets to route"

set diodes_used {}
set diode_clusters {}
foreach net $changed_nets {
    foreach iterm [concat [loads_of $net] [list [driver_of $net]]] {
        if {$iterm ne "NULL" && [string match *dbITerm* $iterm] && [regexp {^spare_(\d+)_} [db_name [$iterm getInst]] -> number]} {
            dict set diode_clusters [db_name $net] $number
            break
        }
    }
}
set cluster $sticky
set diode_net [db_name $crossing]
set report_pins [list spare_${sticky}_flop/D spare_${sync_first}_flop/D [pin_name $hrdata_pin]]
note "nets to route: [join [lmap item $changed_nets {db_name $item}] {, }] ([unroute $changed_nets] of them had wires, now removed)"
global_route -end_incremental -congestion_report_file [out_file 1_congestion.rpt]
check_guides

source [file join [file dirname [info script]] metal_route.tcl]
