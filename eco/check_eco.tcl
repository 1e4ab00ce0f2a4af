set project_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

set database [setting DB [file join $project_dir build freeport_azr_eco 6_final.odb]]
set frozen_database [setting FROZEN_DB [file join $project_dir build freeport_azr 6_final.odb]]
set limit [setting LIMIT 8.0]

# The speed grade is built in the restricted kit from synthesis on and has no
# start layout, so COMPARE=0 counts only its banned instances.
set compare [setting COMPARE 1]

# banned masters and the replacement that counts as a one-for-one swap
set replacement {
    sg13g2_buf_1 sg13g2_buf_2
    sg13g2_inv_1 sg13g2_inv_2
    sg13g2_mux2_1 sg13g2_mux2_2
    sg13g2_dlygate4sd1_1 sg13g2_buf_2
    sg13g2_dlygate4sd2_1 sg13g2_buf_2
    sg13g2_dlygate4sd3_1 sg13g2_buf_2
}

foreach path [expr {$compare ? [list $database $frozen_database] : [list $database]}] {
    if {![file exists $path]} {
        stop "$path does not exist"
    }
}

# Fill and antenna diodes are left out of both sides: fill is placed anew
# and the router adds diodes as it needs them.
proc logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

read_db $database
set cells [logic_cells [ord::get_db_block]]

# banned instances
set banned {}
dict for {name cell} $cells {
    set master [lindex $cell 0]
    if {[dict exists $replacement $master]} {
        dict lappend banned $master $name
    }
}
proc report_banned {} {
    puts [format "banned instances %d" [tcl::mathop::+ 0 {*}[lmap {master names} $::banned {llength $names}]]]
    dict for {master names} $::banned {
        puts "  $master [llength $names], e.g. [lindex $names 0]"
    }
}

if {!$compare} {
    puts "[file tail $database]: [dict size $cells] cells (fill and antenna cells excluded)"
    report_banned
    if {[dict size $banned]} {
        puts "FAIL: banned instances remain"
        exit 1
    }
    puts "PASS: no banned instances"
    exit 0
}

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $frozen_database
set frozen [logic_cells [[$frozen_db getChip] getBlock]]
if {[dict size $frozen] == 0} {
    stop "$frozen_database holds no cells"
}

# changes against the frozen layout
set swapped 0
set resized 0
set removed 0
set moved 0
set swapped_moved 0
set examples {}
dict for {name cell} $frozen {
    lassign $cell master location orient
    if {![dict exists $cells $name]} {
        incr removed
        continue
    }
    lassign [dict get $cells $name] new_master new_location new_orient
    set is_swap [expr {[dict exists $replacement $master] && [dict get $replacement $master] eq $new_master}]
    if {$is_swap} {
        incr swapped
    } elseif {$new_master ne $master} {
        incr resized
        if {[llength $examples] < 5} {
            lappend examples "$name $master to $new_master"
        }
    }
    if {$new_location ne $location || $new_orient ne $orient} {
        incr moved
        if {$is_swap} {
            incr swapped_moved
        }
    }
}
set added 0
dict for {name cell} $cells {
    if {![dict exists $frozen $name]} {
        incr added
    }
}
set changes [expr {$added + $removed + $resized}]
set share [expr {100.0 * $changes / [dict size $frozen]}]

puts "[file tail $database] against the frozen [file tail $frozen_database] (fill and antenna cells excluded from both)"
puts [format "  frozen cells          %6d" [dict size $frozen]]
puts [format "  ECO cells             %6d" [dict size $cells]]
puts [format "  one-for-one swaps     %6d  (not counted as changes)" $swapped]
puts [format "  added                 %6d" $added]
puts [format "  removed               %6d" $removed]
puts [format "  changed master        %6d" $resized]
foreach example $examples {
    puts "    $example"
}
puts [format "  cells moved           %6d  (%d of them swapped cells)" $moved $swapped_moved]
report_banned
puts [format "changed cells %d of %d, %.2f %% (limit %.2f %%)" $changes [dict size $frozen] $share $limit]

set failed 0
if {[dict size $banned]} {
    puts "FAIL: banned instances remain"
    set failed 1
}
if {$share > $limit} {
    puts "FAIL: changed cells exceed the limit"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS: no banned instances and changes within the limit"
