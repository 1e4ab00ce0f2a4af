proc ports_matching {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

proc macro_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc constrain {edge from to ports} {
    set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $from $to] -pin_names $ports -group -order
}

# pins on Metal3 east and west, Metal2 north and south, and every signal port placed
proc place_and_check_pins {} {
    place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

    set unplaced {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced]} {
        stop "pins not placed: $unplaced"
    }
}
