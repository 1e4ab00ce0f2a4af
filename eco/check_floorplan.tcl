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

foreach path [list $database $frozen_database] {
    if {![file exists $path]} {
        stop "$path does not exist"
    }
}

proc rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Vias are counted on their cut layer. A via without a cut shape is named
# by the layers it joins.
proc cut_layer {via} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            return [$layer getName]
        }
    }
    return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

# Each item is a list of records, compared as a set. A record of a special
# wire starts with its net and layer.
proc floorplan_of {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set items [dict create macros {} rows {} halos {} blockages {} obstructions {} wires {}]

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict lappend items macros [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            dict lappend items halos [list [$inst getName] {*}[rect $halo]]
        }
    }

    foreach row [$block getRows] {
        dict lappend items rows [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
            [$row getSiteCount] [$row getSpacing] [$row getDirection]]
    }

    foreach blockage [$block getBlockages] {
        set inst [$blockage getInstance]
        dict lappend items blockages [list {*}[rect [$blockage getBBox]] [expr {$inst eq "NULL" ? "-" : [$inst getName]}] \
            [$blockage isSoft] [$blockage getMaxDensity]]
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set inst [$obstruction getInstance]
        dict lappend items obstructions [list [[$box getTechLayer] getName] {*}[rect $box] [expr {$inst eq "NULL" ? "-" : [$inst getName]}]]
    }

    set cuts {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set name [$via getName]
                    if {![dict exists $cuts $name]} {
                        dict set cuts $name [cut_layer $via]
                    }
                    dict lappend items wires [list [$net getName] [dict get $cuts $name] $name {*}[rect $box]]
                } else {
                    dict lappend items wires [list [$net getName] [[$box getTechLayer] getName] [$box getWireShapeType] {*}[rect $box]]
                }
            }
        }
    }
    odb::dbDatabase_destroy $db
    return $items
}

# records of one side that the other lacks, each with its side
proc differences {frozen eco} {
    set count {}
    foreach record $frozen {
        dict incr count $record
    }
    foreach record $eco {
        dict incr count $record -1
    }
    set found {}
    dict for {record balance} $count {
        if {$balance > 0} {
            lappend found [list frozen $record]
        } elseif {$balance < 0} {
            lappend found [list $::label $record]
        }
    }
    return $found
}

proc per_layer {records} {
    set count {}
    foreach record $records {
        dict incr count [lindex $record 1]
    }
    return $count
}

# the layout compared with the frozen one: the ECO, or the speed grade
set label [setting LABEL ECO]

set frozen [floorplan_of $frozen_database]
set eco [floorplan_of $database]

foreach {side path} [list frozen $frozen_database ECO $database] {
    foreach item {macros rows wires} what {macros rows "special wires"} {
        if {[llength [dict get [set [string tolower $side]] $item]] == 0} {
            stop "the $side layout $path holds no $what, so it cannot be compared"
        }
    }
}

# comparison
set labels {
    macros       macros
    rows         rows
    halos        halos
    blockages    "placement blockages"
    obstructions "routing obstructions"
}
set failed {}
set examples {}
puts "$database against the frozen $frozen_database, in database units"
puts [format "  %-26s %8s %8s %12s" "" frozen $label differences]
dict for {item label} $labels {
    set found [differences [dict get $frozen $item] [dict get $eco $item]]
    puts [format "  %-26s %8d %8d %12d" $label [llength [dict get $frozen $item]] [llength [dict get $eco $item]] [llength $found]]
    if {[llength $found]} {
        lappend failed $label
        lappend examples {*}[lmap difference [lrange $found 0 4] {list $label {*}$difference}]
    }
}

set found [differences [dict get $frozen wires] [dict get $eco wires]]
set frozen_layers [per_layer [dict get $frozen wires]]
set eco_layers [per_layer [dict get $eco wires]]
set changed_layers [per_layer [lmap difference $found {lindex $difference 1}]]
foreach layer [lsort -dictionary [lsort -unique [concat [dict keys $frozen_layers] [dict keys $eco_layers]]]] {
    puts [format "  %-26s %8d %8d %12d" "special wires on $layer" \
        [expr {[dict exists $frozen_layers $layer] ? [dict get $frozen_layers $layer] : 0}] \
        [expr {[dict exists $eco_layers $layer] ? [dict get $eco_layers $layer] : 0}] \
        [expr {[dict exists $changed_layers $layer] ? [dict get $changed_layers $layer] : 0}]]
}
if {[llength $found]} {
    lappend failed "special wires"
    lappend examples {*}[lmap difference [lrange $found 0 4] {list "special wires" {*}$difference}]
}

if {[llength $failed]} {
    puts "differences (first five of each item)"
    foreach example $examples {
        lassign $example label side record
        puts "  $label, only in the $side layout: [join $record]"
    }
    foreach label $failed {
        puts "FAIL: $label differ from the frozen layout"
    }
    exit 1
}
puts "PASS: macros, rows, halos, blockages and special wires equal the frozen layout's"
