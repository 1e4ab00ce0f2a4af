# Revision B, second step: the nets that the edit changed are routed with
# every other net holding its wires, as in the metal-only procedure
# (eco/metal_start.tcl and eco/metal_route.tcl), from the edited layout of
# the first step. No spare cell is taken, so an antenna violation gets a new
# diode in the fill next to the load pin farthest from the net's driver.

source [file join [file dirname [info script]] metal_start.tcl]
source [file join [file dirname [info script]] revb_fill.tcl]

set report_title "Revision B, all-layer ECO of the metal level"
set edit_dir [file dirname $start_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names {file} {
    set channel [open [file join $::edit_dir $file]]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    return $names
}

set changed_nets [lmap name [read_names 1_changed_nets.txt] {find_net $name}]
set fix_insts [read_names 1_fix_insts.txt]
set cells_allowed {}
set diodes_used {}
# METAL_FIX_DIODE=1 gives the read join a diode, to run the cure once
set diode_net revb_hrdata_8
set report_pins {}
foreach name {u_mac.low_bits_zero_i u_mac.low_bits_zero_q u_mac.tie_i u_mac.tie_q} {
    lappend report_pins "$name\$_DFF_P_/D"
}
read_fill
file delete [out_file 2_cells.txt]
note "edited layout: [llength $changed_nets] nets to route, [llength $fix_insts] cells with changed pins"

# the load pin of a net farthest from its driver
proc far_load {net} {
    set source [centre_of [[driver_of $net] getInst]]
    set best ""
    foreach load [loads_of $net] {
        set here [centre_of [$load getInst]]
        set length [expr {abs([lindex $here 0] - [lindex $source 0]) + abs([lindex $here 1] - [lindex $source 1])}]
        if {[string match revb_diode_* [db_name [$load getInst]]]} continue
        if {$best eq "" || $length > [lindex $best 0]} { set best [list $length $load] }
    }
    return [lindex $best 1]
}

# Replaces the procedure's cure with the spare diodes: a new diode goes in
# the fill next to the farthest load of each net, and the net is routed
# again.
proc cure_antennas {names} {
    set block [ord::get_db_block]
    set cured 0
    global_route -start_incremental
    foreach name $names {
        set net [find_net $name]
        set load [far_load $net]
        lassign [pin_centre $load] x y
        set diode revb_diode_[expr {[llength $::diodes_used] + 1}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_diode] $diode]
        set removed [llength $::removed_fill]
        place_in_fill $inst [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        [$inst findITerm A] connect $net
        [$inst findITerm VDD] connect [$block findNet VDD]
        [$inst findITerm VSS] connect [$block findNet VSS]
        lappend ::diodes_used $diode
        lappend ::cells_allowed $diode {*}[lrange $::removed_fill $removed end] {*}$::added_fill
        lappend ::fix_insts {*}$::added_fill
        unroute [list $net]
        note "antenna: $diode at [pin_name $load] on $name"
        incr cured
    }
    set channel [open [out_file 2_cells.txt] w]
    puts $channel [join [lmap name $::diodes_used {string cat "added " $name}] "\n"]
    close $channel
    global_route -end_incremental
    check_guides
    return $cured
}

# Held wires on Metal1 and Metal2 over a new cell leave its pins no access,
# so the nets that own them are let go with the changed nets from the first
# round on.
set new_boxes {}
foreach name [read_names 1_cells.txt] {
    lappend new_boxes [[$block findInst [lindex $name 1]] getBBox]
}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set released {}
# A route stays near the box of its pins, so only nets with a pin within
# 30 um of a new cell are searched.
set reach [expr {30 * $dbu}]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || $net in $changed_nets || [$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getBBox]
        lappend xs [$cell xMin] [$cell xMax]
        lappend ys [$cell yMin] [$cell yMax]
    }
    if {![llength $xs]} continue
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
    set near 0
    foreach box $new_boxes {
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            set near 1
            break
        }
    }
    if {!$near} continue
    $iterator begin $wire
    set over 0
    while {!$over && [$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
            foreach box $new_boxes {
                if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                    set over 1
                    break
                }
            }
            if {$over} break
        }
    }
    if {$over} { lappend released [db_name $net] }
}
note "nets with Metal1 or Metal2 wires over the new cells, let go for the router: [llength $released]"

source [file join [file dirname [info script]] metal_route.tcl]
