# Fill sites for new cells. Both steps of revision B place cells in the
# fill of the layout and put the fill back round them.

set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set removed_fill {}
set added_fill {}
set fill_count 0

proc blocked {x0 y0 x1 y1} {
    foreach box $::blockages {
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return 1 }
    }
    return 0
}

# Fill of each row as {x width instance}, in sites, ordered by x. Fill in a
# placement blockage is left alone.
proc read_fill {} {
    set block [ord::get_db_block]
    set ::dbu [$block getDbUnitsPerMicron]
    set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ::blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
    set ::rows {}
    foreach inst [$block getInsts] {
        # fill put back by an earlier step keeps its name, so numbering goes on after it
        if {[regexp {^revb_fill_(\d+)$} [$inst getName] -> number] && $number > $::fill_count} {
            set ::fill_count $number
        }
        if {[[$inst getMaster] getName] ni $::fill_masters} continue
        set box [$inst getBBox]
        if {[blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
        dict lappend ::rows [$box yMin] [list [$box xMin] [expr {[$box getDX] / $::site_width}] $inst]
    }
    foreach y [dict keys $::rows] {
        dict set ::rows $y [lsort -integer -index 0 [dict get $::rows $y]]
    }
}

# the place nearest to a point (in database units) where a run of fill is
# wide enough, as {distance y x}
proc fill_site {tx ty sites} {
    set best ""
    foreach y [lsort -integer -command {apply {{a b} {expr {abs($a - $::target_y) - abs($b - $::target_y)}}}} [dict keys $::rows]] {
        if {$best ne "" && abs($y - $ty) > [lindex $best 0]} break
        set run_start ""
        set run_end ""
        foreach item [concat [dict get $::rows $y] [list {-1 0 {}}]] {
            lassign $item x width
            if {$run_start ne "" && $x == $run_end} {
                set run_end [expr {$x + $width * $::site_width}]
                continue
            }
            if {$run_start ne "" && $run_end - $run_start >= $sites * $::site_width} {
                set left [expr {$tx - $sites * $::site_width / 2}]
                set left [expr {$run_start + round(double($left - $run_start) / $::site_width) * $::site_width}]
                set left [expr {max($run_start, min($left, $run_end - $sites * $::site_width))}]
                set here [expr {abs($left + $sites * $::site_width / 2 - $tx) + abs($y + $::row_height / 2 - $ty)}]
                if {$best eq "" || $here < [lindex $best 0]} { set best [list $here $y $left] }
            }
            set run_start $x
            set run_end [expr {$x + $width * $::site_width}]
        }
    }
    if {$best eq ""} { stop "no run of $sites fill sites is left" }
    return $best
}

# fill sites from left to right, the widest fill first
proc put_fill {y x end orient status} {
    set block [ord::get_db_block]
    set items {}
    while {$x < $end} {
        foreach master $::fill_masters {
            set width [expr {[[[ord::get_db] findMaster $master] getWidth] / $::site_width}]
            if {$x + $width * $::site_width <= $end} break
        }
        set name revb_fill_[incr ::fill_count]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        if {$inst eq "NULL"} { stop "the fill name $name is taken" }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        [$inst findITerm VDD] connect [$block findNet VDD]
        [$inst findITerm VSS] connect [$block findNet VSS]
        lappend ::added_fill $name
        lappend items [list $x $width $inst]
        set x [expr {$x + $width * $::site_width}]
    }
    return $items
}

# A new cell takes the fill under it, and the fill's ends beside it are put
# back. Fill that was itself put back may be taken again.
proc place_in_fill {inst tx ty} {
    set ::target_y $ty
    set sites [expr {[[$inst getMaster] getWidth] / $::site_width}]
    lassign [fill_site $tx $ty $sites] - y left
    set right [expr {$left + $sites * $::site_width}]
    set kept {}
    set taken {}
    foreach item [dict get $::rows $y] {
        lassign $item x width fill
        if {$x + $width * $::site_width <= $left || $x >= $right} {
            lappend kept $item
        } else {
            lappend taken $item
        }
    }
    set orient [[lindex $taken 0 2] getOrient]
    set status [[lindex $taken 0 2] getPlacementStatus]
    set first [lindex $taken 0 0]
    set last [expr {[lindex $taken end 0] + [lindex $taken end 1] * $::site_width}]
    foreach item $taken {
        set name [db_name [lindex $item 2]]
        if {$name in $::added_fill} {
            set ::added_fill [lsearch -all -inline -not -exact $::added_fill $name]
        } else {
            lappend ::removed_fill $name
        }
        odb::dbInst_destroy [lindex $item 2]
    }
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    lappend kept {*}[put_fill $y $first $left $orient $status] {*}[put_fill $y $right $last $orient $status]
    dict set ::rows $y [lsort -integer -index 0 $kept]
    return [list [expr {$left / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
