source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set started [clock seconds]
open_stage $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set port_buffer sg13g2_buf_2
set first_stage {\.stage1(\$.*)?$}

# chain ports and their clocks
# The SDC decides which clock each scan port is timed against, so chains are
# made to match it rather than the other way round.
set sdc_copy [file join $backend_dir stitch_constraints.sdc]
write_sdc $sdc_copy
set channel [open $sdc_copy]
set sdc_text [read $channel]
close $channel
set port_clock {}
foreach line [split $sdc_text "\n"] {
    if {![regexp {^set_(in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]} $line -> direction clock ports]} continue
    foreach port $ports {
        if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> kind chain]} {
            dict set port_clock $chain $kind [lsort -unique [concat [expr {[dict exists $port_clock $chain $kind] ? [dict get $port_clock $chain $kind] : {}}] $clock]]
        }
    }
}
dict for {chain clocks} $port_clock {
    foreach kind {in out} {
        if {![dict exists $clocks $kind] || [llength [dict get $clocks $kind]] != 1} {
            stop "scan_${kind}\[$chain\] is not timed against exactly one clock"
        }
    }
    if {[dict get $clocks in] ne [dict get $clocks out]} {
        stop "scan_in\[$chain\] and scan_out\[$chain\] are timed against different clocks"
    }
}
if {[dict size $port_clock] != $chain_count} {
    stop "found [dict size $port_clock] scan ports, expected $chain_count"
}

# flops by clock and edge
set groups {}
set clock_ports {}
foreach flop [scan_flops] {
    lassign [clock_source [$flop findITerm CLK]] port inverted
    set clock [clock_of_port $port]
    if {$clock eq ""} {
        stop "[db_name $flop] is clocked from $port, which carries no clock"
    }
    dict lappend groups [list $clock [expr {$inverted ? "fall" : "rise"}]] $flop
}
dict for {group flops} $groups {
    puts [format "group %-14s %5d flops" [join $group /] [llength $flops]]
}

# chains per group
# Each clock gets the ports that the constraints give it. Within a clock every
# edge gets a chain of its own and the rest follow the flop count, so lengths
# stay close within each group.
set chains_of {}
foreach clock [lsort -unique [dict values [dict map {chain ports} $port_clock {dict get $ports in}]]] {
    set ports [dict keys [dict filter $port_clock script {chain ports} {expr {[dict get $ports in] eq $clock}}]]
    set edges [lmap group [dict keys $groups] {if {[lindex $group 0] eq $clock} {lindex $group 1} else continue}]
    if {[llength $edges] == 0} {
        stop "scan ports [join $ports ,] are timed against $clock, which clocks no scan flop"
    }
    if {[llength $edges] > [llength $ports]} {
        stop "$clock has [llength $edges] edges but only [llength $ports] scan ports"
    }
    set total 0
    foreach edge $edges { incr total [llength [dict get $groups [list $clock $edge]]] }
    set given 0
    set shares {}
    foreach edge $edges {
        set exact [expr {double([llength [dict get $groups [list $clock $edge]]]) / $total * [llength $ports]}]
        set count [expr {max(1, int(floor($exact)))}]
        dict set chains_of [list $clock $edge] $count
        lappend shares [list [expr {$exact - $count}] $edge]
        incr given $count
    }
    foreach share [lsort -real -decreasing -index 0 $shares] {
        if {$given >= [llength $ports]} break
        dict incr chains_of [list $clock [lindex $share 1]]
        incr given
    }
    while {$given > [llength $ports]} {
        set longest [lindex [lsort -integer -decreasing -index 1 [lmap edge $edges {list $edge [dict get $chains_of [list $clock $edge]]}]] 0 0]
        dict incr chains_of [list $clock $longest] -1
        incr given -1
    }
    dict set clock_ports $clock $ports
}
foreach group [dict keys $groups] {
    if {![dict exists $chains_of $group]} {
        stop "flops on [join $group /] have no scan port timed against [lindex $group 0]"
    }
}

proc is_first_stage {flop} {
    return [regexp $::first_stage [db_name $flop]]
}

# A synchronizer's second stage follows its first stage in the chain, so
# that the first stage never ends a chain and its output reaches one other
# flop only.
proc keep_stages_together {order} {
    set position {}
    foreach flop $order { dict set position $flop 1 }
    set moved {}
    foreach flop $order {
        if {![is_first_stage $flop]} continue
        set net [[$flop findITerm Q] getNet]
        foreach load [loads_of $net] {
            set next [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [dict exists $position $next]} {
                dict set moved $next $flop
            }
        }
    }
    set result {}
    foreach flop $order {
        if {[dict exists $moved $flop]} continue
        lappend result $flop
        dict for {second first} $moved {
            if {$first eq $flop} { lappend result $second }
        }
    }
    return $result
}

set chains {}
dict for {group flops} $groups {
    set order [keep_stages_together [serpentine $flops]]
    set count [dict get $chains_of $group]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {int(round(double([llength $order]) * ($index + 1) / $count)) - 1}]
        while {$end > $start && $end < [llength $order] - 1 && [is_first_stage [lindex $order $end]]} {
            incr end -1
        }
        lappend chains [list $group [lrange $order $start $end]]
        set start [expr {$end + 1}]
    }
}

# ports to chains
# Within a clock, chains and ports are paired in order of x, and a chain
# starts at the end nearer its scan_in pin. A falling-edge chain has only
# half a cycle from scan_in to its first flop and from its last flop to
# scan_out, so it runs out along every other flop and back along the rest,
# and both its ends stand where it began.
set assigned {}
foreach clock [dict keys $clock_ports] {
    set ports [lsort -real -index 1 [lmap chain [dict get $clock_ports $clock] {
        list $chain [lindex [port_location "scan_in\[$chain\]"] 0]
    }]]
    set mine [lmap chain $chains {
        if {[lindex $chain 0 0] ne $clock} continue
        set xs [lmap flop [lindex $chain 1] {lindex [centre_of $flop] 0}]
        list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $chain
    }]
    foreach entry [lsort -real -index 0 $mine] port $ports {
        lassign $entry - chain
        set index [lindex $port 0]
        set flops [lindex $chain 1]
        lassign [centre_of [lindex $flops 0]] fx fy
        lassign [centre_of [lindex $flops end]] lx ly
        lassign [port_location "scan_in\[$index\]"] px py
        if {abs($lx - $px) + abs($ly - $py) < abs($fx - $px) + abs($fy - $py)} {
            set flops [keep_stages_together [lreverse $flops]]
        }
        if {[lindex $chain 0 1] eq "fall"} {
            set out {}
            set back {}
            foreach {even odd} $flops {
                lappend out $even
                if {$odd ne ""} { lappend back $odd }
            }
            set flops [keep_stages_together [concat $out [lreverse $back]]]
        }
        dict set assigned $index [list [lindex $chain 0] $flops]
    }
}

# stitching
proc place_near {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A tie cell, or a port buffer behind it, left without a load goes.
proc remove_unloaded {inst} {
    set master [$inst getMaster]
    set cell [liberty_cell $master]
    if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi} && ($cell eq "" || ![$cell is_buffer])} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && ([llength [loads_of $net]] || [llength [$net getBTerms]])} return
        if {[$iterm isInputSignal]} { lappend inputs $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} { remove_unloaded [$driver getInst] }
    }
}

set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach index [lsort -integer [dict keys $assigned]] {
    lassign [dict get $assigned $index] group flops
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]

    # scan_out is tied low in the netlist
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        $iterm disconnect
        remove_unloaded [$iterm getInst]
    }

    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    set head [odb::dbNet_create $block scan_in_${index}_buffered]
    [$in_buffer findITerm A] connect [$in_port getNet]
    [$in_buffer findITerm X] connect $head
    place_near $in_buffer {*}[port_location "scan_in\[$index\]"]

    set previous $head
    foreach flop $flops {
        set scan_input [$flop findITerm SCD]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set output [$flop findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[db_name $flop]_scan"]
        }
        set previous [$output getNet]
    }

    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    place_near $out_buffer {*}[port_location "scan_out\[$index\]"]
}

# spare registers
# Each spare register drives its chain through a buffer beside it. The last
# register of a chain drives the wire to its scan_out pin, and the resizer
# took a spare there to sg13g2_sdfrbpq_2, which the spare field forbids.
set spare_buffers 0
foreach flop [scan_flops] {
    if {![string match spare_* [db_name $flop]]} continue
    set net [[$flop findITerm Q] getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_spare_buffer_$spare_buffers]
    set below [odb::dbNet_create $block scan_spare_$spare_buffers]
    foreach load [loads_of $net] {
        $load disconnect
        $load connect $below
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $below
    place_near $buffer {*}[centre_of $flop]
    incr spare_buffers
}
puts "spare registers buffered: $spare_buffers"

# check by tracing
# Every chain is followed from its scan_in pin through SCD and Q to its
# scan_out pin, independently of the lists above.
set lines {}
set traced_total 0
foreach chain [trace_chains] {
    lassign $chain index traced
    lassign [dict get $assigned $index] group flops
    if {$traced ne $flops} {
        stop "chain $index traces [llength $traced] flops, [llength $flops] were stitched"
    }
    foreach flop $traced {
        lassign [clock_source [$flop findITerm CLK]] port inverted
        if {[list [clock_of_port $port] [expr {$inverted ? "fall" : "rise"}]] ne $group} {
            stop "chain $index mixes [join $group /] with [db_name $flop]"
        }
    }
    if {[is_first_stage [lindex $traced end]]} {
        stop "chain $index ends on the synchronizer stage [db_name [lindex $traced end]]"
    }
    if {[lindex $group 0] ne [dict get $port_clock $index in]} {
        stop "chain $index carries [lindex $group 0] flops on ports timed against [dict get $port_clock $index in]"
    }
    incr traced_total [llength $traced]
    lappend lines "chain $index scan_in\[$index\] scan_out\[$index\] [lindex $group 0] [lindex $group 1] [llength $traced]"
    lappend lines {*}[lmap flop $traced {db_name $flop}]
    puts [format "chain %d  %-8s %-5s %5d flops  first %s  last %s" $index [lindex $group 0] [lindex $group 1] \
        [llength $traced] [db_name [lindex $traced 0]] [db_name [lindex $traced end]]]
}
if {$traced_total != [llength [scan_flops]]} {
    stop "chains hold $traced_total of [llength [scan_flops]] scan flops"
}
set channel [open [file join $build_dir scan_chains.txt] w]
puts $channel [join $lines "\n"]
close $channel

# new and longer nets
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

check_supplies
check_macros
check_constraints
record_stage 3_1_stitch $started
save_stage 3_1_stitch.odb
