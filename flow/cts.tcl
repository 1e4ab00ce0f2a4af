source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

set started [clock seconds]
open_stage 3_1_stitch.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The platform estimates clock wires at 2.5 ohm/um. The tree is routed on
# Metal3 to Metal5, whose wires extract at about a quarter of that, so the
# estimate takes Metal4.
corner_rc
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tree_clock clk_dsp
set insertion_limit 3.0
set skew_limit 0.6
set root_master sg13g2_buf_16
set trunk_master sg13g2_buf_16
set trunk_spacing 300.0
set branch_master sg13g2_buf_8
set leaf_inverter sg13g2_inv_2
# buf_1 and inv_1 stay out of the tree because the kit update bans them.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout 8

proc port_net {clock} {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    return [[[ord::get_db_block] findBTerm $port] getNet]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc is_clock_gate {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock] && [$inst findITerm Q] eq "NULL"}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc place_cell {name master x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set site [expr {round(0.48 * $dbu)}]
    set row [expr {round(3.78 * $dbu)}]
    set core [$block getCoreArea]
    set x [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / $site) * $site}]
    set y [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / $row) * $row}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Instances cut into groups of at most size, in serpentine order.
proc cut_into {insts size} {
    set order [serpentine $insts]
    set count [expr {int(ceil([llength $order] / double($size)))}]
    set groups {}
    for {set group 0} {$group < $count} {incr group} {
        set first [expr {int(round(double([llength $order]) * $group / $count))}]
        set last [expr {int(round(double([llength $order]) * ($group + 1) / $count)) - 1}]
        lappend groups [lrange $order $first $last]
    }
    return $groups
}

# Instances cut in two along their longer spread, at the median while a
# part holds more than size and at its widest gap while it spreads over
# more than reach (width plus height, um), leaving at least the given number on each
# side.
proc cut_by_halves {insts size reach least} {
    set points [lmap inst $insts {concat [centre_of $inst] [list $inst]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $insts] <= $size && $width + $height <= $reach} { return [list $insts] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -real -index $axis $points]
    if {[llength $insts] > $size} {
        set parts [expr {int(ceil([llength $insts] / double($size)))}]
        set first [expr {int(round([llength $insts] * double($parts / 2) / $parts))}]
    } else {
        set first 0
        set widest -1.0
        for {set index $least} {$index <= [llength $order] - $least} {incr index} {
            set gap [expr {[lindex $order $index $axis] - [lindex $order [expr {$index - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set first $index
            }
        }
    }
    if {$first == 0} { return [list $insts] }
    set low [lmap point [lrange $order 0 [expr {$first - 1}]] {lindex $point 2}]
    set high [lmap point [lrange $order $first end] {lindex $point 2}]
    return [concat [cut_by_halves $low $size $reach $least] [cut_by_halves $high $size $reach $least]]
}

proc middle_of {insts} {
    return [list [mean [lmap inst $insts {lindex [centre_of $inst] 0}]] [mean [lmap inst $insts {lindex [centre_of $inst] 1}]]]
}

# falling-edge registers
# Each clock inverter is cloned beside its register, so the clones' inputs
# are ordinary sinks of the tree and every falling-edge register sits one
# inverter behind its rising-edge neighbours. A clone drives one register
# only, so sg13g2_inv_2 keeps that step short at half the input load of
# sg13g2_inv_4.
repair_clock_inverters
set tree_root [port_net $tree_clock]
foreach load [loads_of $tree_root] {
    set inst [$load getInst]
    set cell [liberty_cell [$inst getMaster]]
    if {$cell ne "" && [$cell is_inverter]} {
        $inst swapMaster [[ord::get_db] findMaster $leaf_inverter]
    }
}

# clock gates
# A gate drives at most 32 registers. The registers of a larger gate are cut
# into groups by location, and each further group gets a copy of the gate
# with the same enable and test inputs. Every gated subtree is then about
# as deep as the next, and the gates can be balanced as one class.
# On the wide derivative a serpentine cut gave groups 1,100 um long, whose
# leaves ran round W1 to their registers at up to 159 ps of clock slew, so
# there the groups are cut in halves, and a group that spreads over more
# than 400 um is cut at its widest gap, whatever its size, into parts of at
# least four, since a gate with one or two registers has a shallow subtree
# and comes early. The spare gates belong to the spare field and keep their
# groups.
set gated_limit 32
set gated_reach 400.0
set clones 0
foreach load [loads_of $tree_root] {
    if {![is_clock_gate $load]} continue
    set gate [$load getInst]
    set output [output_of $gate]
    set sinks [loads_of [$output getNet]]
    set pin_of {}
    foreach sink $sinks { dict set pin_of [$sink getInst] $sink }
    if {$level eq "freeport_azr_wide" && ![string match spare_gate_* [$gate getName]]} {
        set groups [cut_by_halves [dict keys $pin_of] $gated_limit $gated_reach 4]
    } elseif {[llength $sinks] > $gated_limit} {
        set groups [cut_into [dict keys $pin_of] $gated_limit]
    } else {
        continue
    }
    if {[llength $groups] == 1} continue
    lassign [middle_of [lindex $groups 0]] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    foreach members [lrange $groups 1 end] {
        incr clones
        set clone [place_cell clock_gate_copy_$clones [[$gate getMaster] getName] {*}[middle_of $members]]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set net [new_clock_net clock_gated_$clones]
        [output_of $clone] connect $net
        foreach inst $members {
            set pin [dict get $pin_of $inst]
            $pin disconnect
            $pin connect $net
        }
    }
    puts "clock gate [db_name $gate]: [llength $sinks] registers in [llength $groups] groups"
}
# The copies load the enable and scan_en nets. Two copies can land on the
# same site, and the tree builder then drops one of them as a sink, so the
# copies are legalized before the tree is built.
estimate_parasitics -placement
repair_design
detailed_placement

proc point_along {waypoints distance} {
    foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $length || $to eq [lindex $waypoints end]} {
            set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
            return [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
        }
        set distance [expr {$distance - $length}]
    }
}

# trunk geometry
# The root stands at the clock pin in the south band. The trunk runs east
# along the band to the west edge of the datapath region and north along it
# to the height midway between the channel mouths.
# The wide derivative has a trunk of its own.
if {$level eq "freeport_azr_wide"} {
    source [file join [file dirname [info script]] cts_wide.tcl]
} else {
    set banks [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $bank_master} { set inst } else continue
    }]
    set bank_east [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]]
    set east_column [lsort -integer -index 0 [lmap bank $banks {
        set box [$bank getBBox]
        if {[$box xMax] != $bank_east} continue
        list [$box yMin] [$box yMax]
    }]]
    set channels {}
    foreach lower [lrange $east_column 0 end-1] upper [lrange $east_column 1 end] {
        set gap [expr {([lindex $upper 0] - [lindex $lower 1]) / double($dbu)}]
        if {$gap >= 0.75 * $channel} {
            lappend channels [expr {([lindex $upper 0] + [lindex $lower 1]) / 2.0 / $dbu}]
        }
    }
    if {[llength $channels] == 0} {
        stop "no channel between the history banks"
    }
    set trunk_x [expr {$bank_east / double($dbu) + $column_gap}]
    set centre_y [mean $channels]
    set band_y [expr {[$core yMin] / double($dbu) + $south_band / 2.0}]
    lassign [port_location [get_full_name [get_property [get_clocks $tree_clock] sources]]] port_x port_y
    set root_x [expr {max($port_x, [$core xMin] / double($dbu) + 5.0)}]
    set waypoints [list [list $root_x $band_y] [list $trunk_x $band_y] [list $trunk_x $centre_y]]
    puts [format "trunk from (%.0f, %.0f) east to x = %.0f and north to the centre at y = %.0f um" $root_x $band_y $trunk_x $centre_y]
    set length 0.0
    foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set stages [expr {max(1, int(ceil($length / $trunk_spacing)))}]
    set trunk_points {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lappend trunk_points [point_along $waypoints [expr {$length * $stage / $stages}]]
    }
}

# trunk
set sinks [loads_of $tree_root]
set stages [llength $trunk_points]
set driver [place_cell clock_root $root_master {*}[lindex $waypoints 0]]
[input_of $driver] connect $tree_root
for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [new_clock_net clock_trunk_$stage]
    [output_of $driver] connect $net
    set name [expr {$stage == $stages ? "clock_centre" : "clock_trunk_buffer_$stage"}]
    set driver [place_cell $name $trunk_master {*}[lindex $trunk_points [expr {$stage - 1}]]]
    [input_of $driver] connect $net
}
set centre_net [new_clock_net ${tree_clock}_centre]
[output_of $driver] connect $centre_net

# Macro clock pins are held off the tree while it is built. The builder
# would give them a shallow tree of their own, about half a nanosecond ahead
# of the registers. They are tapped off the register tree afterwards.
set held {}
foreach sink $sinks {
    $sink disconnect
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend held $sink
    } else {
        $sink connect $centre_net
    }
}
puts [format "trunk: %.0f um, %d buffers after the root; %d sinks at the centre, %d held" \
    $length $stages [llength [loads_of $centre_net]] [llength $held]]

# tree
# The centre net and the nets behind its clock gates are built, so the trunk
# is kept as placed. The builder puts the gates on a shallow tree of their
# own. The other clocks get a tree from their pins.
proc gated_nets {net} {
    set found {}
    foreach load [loads_of $net] {
        if {![is_clock_gate $load]} continue
        set output [[output_of [$load getInst]] getNet]
        lappend found $output {*}[gated_nets $output]
    }
    return $found
}
set gates [lmap load [loads_of $centre_net] {if {[is_clock_gate $load]} {set load} else continue}]
set tree_nets [list $centre_net {*}[gated_nets $centre_net]]
foreach clock [all_clocks] {
    if {[get_name $clock] eq $tree_clock} continue
    set net [port_net [get_name $clock]]
    lappend tree_nets $net {*}[gated_nets $net]
}
set tree_sinks [concat {*}[lmap net $tree_nets {loads_of $net}]]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
    -buf_list $tree_buffers \
    -root_buf $root_master \
    -sink_clustering_enable \
    -sink_clustering_size $fanout \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 \
    -repair_clock_nets

set lost [lmap sink $tree_sinks {if {[$sink getNet] eq "NULL"} {db_name [$sink getInst]} else continue}]
if {[llength $lost]} {
    stop "the tree builder left [llength $lost] clock pins unconnected: [lrange $lost 0 9]"
}

# The builder can leave a root with more than eight loads. Such a net gets
# one more level of buffers, which delays all of its sinks alike.
set splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set sinks [loads_of $net]
    if {[llength $sinks] <= $fanout} continue
    set pin_of {}
    foreach sink $sinks { dict set pin_of [$sink getInst] $sink }
    set groups [cut_into [dict keys $pin_of] $fanout]
    if {[llength $groups] > $fanout} {
        stop "clock net [$net getName] has [llength $sinks] loads"
    }
    foreach members $groups {
        incr splits
        set buffer [place_cell clock_split_buffer_$splits $branch_master {*}[middle_of $members]]
        set below [new_clock_net clock_split_$splits]
        [output_of $buffer] connect $below
        foreach inst $members {
            set pin [dict get $pin_of $inst]
            $pin disconnect
            $pin connect $below
        }
        [input_of $buffer] connect $net
    }
    puts "clock net [$net getName]: [llength $sinks] loads split over [llength $groups] buffers"
}

# registers on branch nets
# The builder can leave a register on a net that drives tree buffers, some
# hundred um from the driver and behind the buffers' load, where its clock
# pin saw 171 ps of slew at the typical corner. Such a register gets a leaf
# buffer of its own beside it, at the depth of the leaf buffers next to it.
# Only buffers that drive something count as tree buffers, since the
# builder's dummy loads and the clones of the clock inverters are inverters.
set leaf_master sg13g2_buf_4
set leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set buffers 0
    set registers {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        set cell [liberty_cell [$inst getMaster]]
        if {$cell ne "" && [$cell is_buffer]} {
            set output [[output_of $inst] getNet]
            if {$output ne "NULL" && [llength [loads_of $output]]} { incr buffers }
        } elseif {[$inst findITerm Q] ne "NULL"} {
            lappend registers $load
        }
    }
    if {$buffers == 0} continue
    foreach load $registers {
        incr leaves
        set buffer [place_cell clock_leaf_buffer_$leaves $leaf_master {*}[centre_of [$load getInst]]]
        set below [new_clock_net clock_leaf_$leaves]
        [output_of $buffer] connect $below
        $load disconnect
        $load connect $below
        [input_of $buffer] connect $net
        puts "register [db_name [$load getInst]] moved from branch net [$net getName] to a leaf buffer"
    }
}

if {$level eq "freeport_azr_wide"} {
    move_far_registers
}

# stray leaf buffers
# The builder can hang a leaf buffer on a branch that serves another region.
# A leaf in channel A sat on a channel B branch, 890 um from its driver, and
# once routed its falling-edge registers came 0.64 ns after the earliest
# register, over the skew limit. A leaf buffer that stands more than 400 um
# from the middle of its siblings moves to the net of the same depth and the
# same branch below the centre whose leaves' middle lies nearest to it, if
# that net has room.
set stray_reach 400.0
proc buffer_loads {net} {
    set found {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        set cell [liberty_cell [$inst getMaster]]
        if {$cell ne "" && [$cell is_buffer] && [[output_of $inst] getNet] ne "NULL"} { lappend found $load }
    }
    return $found
}
set place_of {}
set front {}
foreach load [buffer_loads $centre_net] {
    lappend front [list [[output_of [$load getInst]] getNet] [db_name [$load getInst]]]
}
for {set depth 1} {[llength $front]} {incr depth} {
    set next {}
    foreach item $front {
        lassign $item net branch
        dict set place_of $net [list $depth $branch]
        foreach load [buffer_loads $net] { lappend next [list [[output_of [$load getInst]] getNet] $branch] }
    }
    set front $next
}
proc is_leaf_net {net} {
    foreach load [buffer_loads $net] {
        if {[llength [buffer_loads [[output_of [$load getInst]] getNet]]]} { return 0 }
    }
    return [expr {[llength [buffer_loads $net]] > 0}]
}
set moved_buffers 0
dict for {net place} $place_of {
    if {![is_leaf_net $net]} continue
    set loads [buffer_loads $net]
    if {[llength $loads] < 2} continue
    foreach load $loads {
        set inst [$load getInst]
        lassign [centre_of $inst] x y
        set others [lmap other [buffer_loads $net] {if {$other eq $load} continue; $other getInst}]
        if {[llength $others] == 0} continue
        lassign [middle_of $others] mx my
        set stray [expr {abs($x - $mx) + abs($y - $my)}]
        if {$stray <= $stray_reach} continue
        set best {}
        dict for {candidate candidate_place} $place_of {
            if {$candidate eq $net || $candidate_place ne $place || [llength [loads_of $candidate]] >= $fanout} continue
            if {![is_leaf_net $candidate]} continue
            lassign [middle_of [lmap other [buffer_loads $candidate] {$other getInst}]] cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
        }
        if {$best eq "" || [lindex $best 0] >= $stray} continue
        $load disconnect
        $load connect [lindex $best 1]
        incr moved_buffers
        puts [format "leaf buffer %s moved from %s to %s, %.0f um from its siblings there, %.0f um before" \
            [db_name $inst] [$net getName] [[lindex $best 1] getName] [lindex $best 0] $stray]
    }
}
puts "stray leaf buffers moved: $moved_buffers"

# buffer sizes
# The builder characterizes one buffer and uses it at every level, so a
# leaf with two registers got an sg13g2_buf_16. Each tree buffer below the
# trunk is sized here to its load at the slow corner, leaves first, so that
# its parent sees the smaller inputs. Loads are the pins and the wires of
# the placement estimate. Each size takes loads up to the one at which its
# slow-corner delay reaches 0.25 ns, so every stage stays within about
# 0.1 ns of an sg13g2_buf_16's delay and the builder's balance holds.
# At 37 fF an sg13g2_buf_2 leaf also keeps its output slew under 0.14 ns,
# below the 0.17 ns at which the ECO gives a clock pin a buffer of its own.
# sg13g2_buf_4 therefore serves only from 37 to 45 fF.
set load_limits {sg13g2_buf_2 0.037 sg13g2_buf_4 0.045 sg13g2_buf_8 0.145}
set buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc output_net {inst} {
    return [[get_pins "[db_name $inst]/[[[output_of $inst] getMTerm] getName]"] net]
}

proc pin_capacitance {iterm} {
    set pin [lindex [get_lib_pins -quiet "*/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"] 0]
    if {$pin eq ""} { return 0.0 }
    return [expr {[get_property $pin capacitance] * 1e-12}]
}

proc size_for_load {load} {
    foreach {size limit} $::load_limits {
        if {$load <= $limit * 1e-12} {
            return $size
        }
    }
    return sg13g2_buf_16
}

# A swap drops the estimate of the nets around the cell, so each net's wire
# is read once, before the first swap, and its pins are added as they stand.
proc wire_capacitance {net} {
    set pins 0.0
    foreach load [loads_of $net] { set pins [expr {$pins + [pin_capacitance $load]}] }
    set driver [driver_of $net]
    return [expr {[[output_net [$driver getInst]] capacitance [sta::find_scene slow] max] - $pins}]
}

# The builder's dummy loads have no output net and keep their size.
proc size_below {net} {
    set count 0
    foreach load [loads_of $net] {
        set inst [$load getInst]
        set cell [liberty_cell [$inst getMaster]]
        if {$cell eq "" || ![$cell is_buffer]} continue
        set below [[output_of $inst] getNet]
        if {$below eq "NULL"} continue
        set wire [wire_capacitance $below]
        incr count [size_below $below]
        set load $wire
        foreach pin [loads_of $below] { set load [expr {$load + [pin_capacitance $pin]}] }
        set master [size_for_load $load]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr count
        }
    }
    return $count
}

# Ideal clock nets get no wire estimate, so the clocks are propagated first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set resized 0
foreach net $tree_nets {
    incr resized [size_below $net]
}
puts "tree buffers resized to their loads: $resized"

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

proc slow_latency {pins} {
    set values {}
    dict for {pin latency} [dict get [sink_latencies $::tree_clock [lmap pin $pins {list $pin rise}]] slow] {
        lappend values $latency
    }
    return [mean $values]
}

proc pin_of {iterm} {
    return [get_pins "[db_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
}

proc gated_sinks {gate} {
    return [lmap sink [clock_sinks [[[output_of [$gate getInst]] getNet] getName]] {lindex $sink 0}]
}

proc ungated_mean {} {
    set gated {}
    foreach gate $::gates {
        foreach pin [gated_sinks $gate] { dict set gated $pin 1 }
    }
    set pins [lmap sink [clock_sinks $::tree_port] {
        set pin [lindex $sink 0]
        if {[dict exists $gated $pin]} continue
        set pin
    }]
    return [slow_latency $pins]
}

# register tree delay
# The gated registers sit one gate and a small subtree below the builder's
# gate tree, and come later than the ungated ones. The register tree is
# delayed to match by a chain of buffers at the centre, ahead of its root.
set tree_port [get_full_name [get_property [get_clocks $tree_clock] sources]]
set gated_mean [slow_latency [concat {*}[lmap gate $gates {gated_sinks $gate}]]]
set target [ungated_mean]
set gated_pins {}
foreach gate $gates {
    foreach pin [gated_sinks $gate] { dict set gated_pins $pin 1 }
}
set roots {}
foreach load [loads_of $centre_net] {
    set gated 0
    foreach sink [clock_sinks [[[output_of [$load getInst]] getNet] getName]] {
        if {[dict exists $gated_pins [lindex $sink 0]]} { set gated 1; break }
    }
    if {!$gated} { lappend roots $load }
}
lassign [centre_of [[driver_of $centre_net] getInst]] centre_x centre_y
set delays 0
set upper $centre_net
while {$gated_mean - $target > 0.06e-9 && $delays < 6} {
    incr delays
    set delay [place_cell clock_delay_buffer_$delays $branch_master $centre_x $centre_y]
    set net [new_clock_net clock_delay_$delays]
    [input_of $delay] connect $upper
    [output_of $delay] connect $net
    foreach load $roots {
        $load disconnect
        $load connect $net
    }
    set upper $net
    estimate_parasitics -placement
    set target [ungated_mean]
    set gated_mean [slow_latency [concat {*}[lmap gate $gates {gated_sinks $gate}]]]
}
puts [format "register tree delayed by %d buffers: ungated mean %.3f ns, gated mean %.3f ns" \
    $delays [expr {$target * 1e9}] [expr {$gated_mean * 1e9}]]

# macro taps
# Each macro clock pin is fed from the register tree net whose arrival, plus
# the wire and a tap buffer where one is needed, comes closest to the mean
# latency of all registers. A second round corrects each tap by the error
# of the first.
proc tree_nets_below {net} {
    set found [list $net]
    foreach load [loads_of $net] {
        set inst [$load getInst]
        set cell [liberty_cell [$inst getMaster]]
        if {$cell eq "" || ![$cell is_buffer]} continue
        set output [[output_of $inst] getNet]
        if {$output ne "NULL"} { lappend found {*}[tree_nets_below $output] }
    }
    return $found
}

# The wide derivative lifts its late gates first, and taps its banks at
# their capture registers after the weight SRAMs.
set bank_taps {}
if {$level eq "freeport_azr_wide"} {
    lift_late_gates
    set bank_taps [lmap sink $held {if {[[[$sink getInst] getMaster] getName] eq $bank_master} {set sink} else continue}]
    set held [lmap sink $held {if {$sink in $bank_taps} continue; set sink}]
}

set target [slow_latency [lmap sink [clock_sinks $tree_port] {lindex $sink 0}]]
set candidates {}
foreach net [tree_nets_below $centre_net] {
    set driver [driver_of $net]
    lappend candidates [list $net [slow_latency [list [pin_of $driver]]] {*}[centre_of [$driver getInst]]]
}

set taps_per_net 2
set wire_delay 0.1e-12
set tap_delay 0.12e-9
set direct_reach 150.0
# A buffered tap's input wire from a driver further away runs round the
# banks: at 840 um the routed tap came 0.36 ns later than its estimate, and
# the history read of that bank missed setup at the speed grade.
set buffered_reach 400.0
set taps_on {}
set tap_index 0

proc choose_tap {sink correction} {
    set box [$sink getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best {}
    foreach candidate $::candidates {
        lassign $candidate net arrival cx cy
        if {[llength [loads_of $net]] >= $::fanout} continue
        if {[dict exists $::taps_on $net] && [dict get $::taps_on $net] >= $::taps_per_net} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        foreach mode {direct buffered} {
            if {$mode eq "direct" && $distance > $::direct_reach} continue
            if {$mode eq "buffered" && $distance > $::buffered_reach} continue
            set estimate [expr {$arrival + $::wire_delay * $distance + $correction}]
            if {$mode eq "buffered"} { set estimate [expr {$estimate + $::tap_delay}] }
            set cost [expr {abs($estimate - $::target) + 0.05e-12 * $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $mode $estimate $x $y]
            }
        }
    }
    if {$best eq ""} {
        stop "no tree net with room for a tap to [db_name [$sink getInst]]"
    }
    return [lrange $best 1 end]
}

proc connect_tap {sink choice} {
    lassign $choice net mode estimate x y
    if {$mode eq "direct"} {
        $sink connect $net
    } else {
        set tap [place_cell clock_tap_buffer_$::tap_index $::branch_master $x $y]
        set below [new_clock_net clock_tap_$::tap_index]
        [input_of $tap] connect $net
        [output_of $tap] connect $below
        $sink connect $below
        incr ::tap_index
    }
    dict incr ::taps_on $net
}

proc disconnect_tap {sink} {
    set net [$sink getNet]
    $sink disconnect
    if {[string match clock_tap_* [$net getName]]} {
        set tap [[driver_of $net] getInst]
        set upper [[input_of $tap] getNet]
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $net
        set net $upper
    }
    dict incr ::taps_on $net -1
}

# A tap adds a macro clock pin or a tap buffer to a net whose driver was
# sized without it, so the driver is sized up where the load now needs it.
proc fit_tap_drivers {} {
    set resized 0
    dict for {net count} $::taps_on {
        if {$count <= 0} continue
        set driver [[driver_of $net] getInst]
        set current [[$driver getMaster] getName]
        set master [size_for_load [[output_net $driver] capacitance [sta::find_scene slow] max]]
        if {$current in $::buffer_sizes && [lsearch $::buffer_sizes $master] > [lsearch $::buffer_sizes $current]} {
            $driver swapMaster [[ord::get_db] findMaster $master]
            incr resized
        }
    }
    if {$resized} {
        detailed_placement
        estimate_parasitics -placement
    }
    puts "tap drivers sized up: $resized"
}

set choices {}
foreach sink $held {
    set choice [choose_tap $sink 0.0]
    connect_tap $sink $choice
    dict set choices $sink $choice
}
detailed_placement
estimate_parasitics -placement
fit_tap_drivers
foreach sink $held {
    set latency [slow_latency [list [pin_of $sink]]]
    if {abs($latency - $target) < 0.05e-9} continue
    disconnect_tap $sink
    set choice [choose_tap $sink [expr {$latency - [lindex [dict get $choices $sink] 2]}]]
    connect_tap $sink $choice
    dict set choices $sink $choice
}
detailed_placement
estimate_parasitics -placement
fit_tap_drivers
foreach sink $held {
    lassign [dict get $choices $sink] net mode
    puts [format "tap %-44s %-8s from %-40s %.3f ns" [db_name [$sink getInst]] $mode [$net getName] [expr {[slow_latency [list [pin_of $sink]]] * 1e9}]]
}
if {[llength $bank_taps]} {
    tap_at_capture $bank_taps
}

# tree report
set report [file join $backend_dir 4_1_cts_clock.rpt]
set channel [open $report w]
set failures {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set sinks [clock_sinks $port]
    dict for {corner latencies} [sink_latencies $clock $sinks] {
        set values [dict values $latencies]
        set late [expr {[tcl::mathfunc::max {*}$values] * 1e9}]
        set early [expr {[tcl::mathfunc::min {*}$values] * 1e9}]
        set line [format "%-8s %-5s sinks %5d  insertion %.3f ns  earliest %.3f ns  mean %.3f ns  skew %.3f ns" \
            $clock $corner [llength $values] $late $early [expr {[mean $values] * 1e9}] [expr {$late - $early}]]
        puts $line
        puts $channel $line
        if {$clock eq $tree_clock && ($late > $insertion_limit || $late - $early > $skew_limit)} {
            lappend failures $line
        }
    }
}
close $channel
set late_macros {}
if {$level eq "freeport_azr_wide"} {
    set late_macros [late_macros $bank_taps]
}

# slack with the port budgets counted from the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

check_placement
global_connect
check_supplies
check_macros
check_constraints
record_stage 4_1_cts $started
if {[llength $failures]} {
    save_stage 4_1_cts_failed.odb
    stop "the $tree_clock tree misses its limits of $insertion_limit ns insertion and $skew_limit ns skew"
}
if {[llength $late_macros]} {
    save_stage 4_1_cts_failed.odb
    stop "[llength $late_macros] banks are clocked after their earliest capture register"
}
save_stage 4_1_cts.odb
