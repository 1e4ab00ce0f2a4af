proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc fail_change {kinds_name kind message} {
    upvar $kinds_name kinds
    fail $message
    dict incr kinds $kind
}

# layout, digest and mode from the environment
proc read_settings {} {
    foreach name {DB DIGEST MODE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set (DB=... DIGEST=... MODE=write|check)" }
    }
    set database $::env(DB)
    set mode $::env(MODE)
    if {$mode ni {write check}} { stop "MODE is $mode, not write or check" }
    if {![file exists $database]} { stop "$database does not exist" }
    return [list $database $::env(DIGEST) $mode]
}

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

proc elapsed {} {
    return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# splitmix64's finalizer on a seeded 64-bit value
proc mix {x seed} {
    set m 0xFFFFFFFFFFFFFFFF
    set z [expr {($x + $seed * 0x9E3779B97F4A7C15) & $m}]
    set z [expr {(($z ^ ($z >> 30)) * 0xBF58476D1CE4E5B9) & $m}]
    set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & $m}]
    return [expr {$z ^ ($z >> 31)}]
}

proc quick_hash {text seed} {
    set bytes [encoding convertto utf-8 $text]
    return [mix [expr {([zlib adler32 $bytes] << 32) | [zlib crc32 $bytes]}] $seed]
}

# lookup table cells of a record, its check hash and its value
proc lookup_terms {record} {
    set z [quick_hash $record 1]
    set cells {}
    for {set table 0} {$table < $::lookup_tables} {incr table} {
        lappend cells [expr {$table * $::lookup_width + ($z >> (16 * $table)) % $::lookup_width}]
    }
    binary scan [encoding convertto utf-8 $record] H* hex
    scan $hex %llx value
    return [list $cells [quick_hash $record 2] $value]
}

proc lookup_add {table_name record} {
    upvar $table_name table
    lassign [lookup_terms $record] cells check value
    foreach cell $cells {
        lassign [lindex $table $cell] count checks values
        lset table $cell [list [incr count] [expr {$checks ^ $check}] [expr {$values ^ $value}]]
    }
}

proc value_text {value} {
    if {$value == 0} { return "" }
    set hex [format %llx $value]
    if {[string length $hex] % 2} { set hex 0$hex }
    return [encoding convertfrom utf-8 [binary format H* $hex]]
}

proc decode_value {text} {
    set value 0
    if {$text ne "0"} {
        binary scan [binary decode base64 -strict $text] H* hex
        scan $hex %llx value
    }
    return $value
}

proc lookup_lines {keyword table} {
    set lines {}
    set index 0
    foreach cell $table {
        lassign $cell count checks values
        set text [expr {$values == 0 ? 0 : [binary encode base64 [encoding convertto utf-8 [value_text $values]]]}]
        lappend lines [format "%s %d %d %016llx %s" $keyword $index $count $checks $text]
        incr index
    }
    return $lines
}

# Peels the difference of two lookups into the records that only the digest
# holds and those that only the layout holds, or returns "unnamed" when too
# many records differ to peel. With a pattern, a record must also match it.
proc peel {digest_table layout_table {pattern ""}} {
    set difference {}
    foreach a $digest_table b $layout_table {
        lappend difference [list [expr {[lindex $a 0] - [lindex $b 0]}] [expr {[lindex $a 1] ^ [lindex $b 1]}] [expr {[lindex $a 2] ^ [lindex $b 2]}]]
    }
    set gone {}
    set new {}
    set progress 1
    while {$progress} {
        set progress 0
        for {set index 0} {$index < [llength $difference]} {incr index} {
            lassign [lindex $difference $index] count checks values
            if {abs($count) != 1} continue
            set record [value_text $values]
            lassign [lookup_terms $record] cells check value
            if {$check != $checks || $index ni $cells} continue
            if {$pattern ne "" && ![regexp $pattern $record]} continue
            if {$count == 1} { lappend gone $record } else { lappend new $record }
            foreach cell $cells {
                lassign [lindex $difference $cell] c k v
                lset difference $cell [list [expr {$c - $count}] [expr {$k ^ $check}] [expr {$v ^ $value}]]
            }
            set progress 1
        }
    }
    if {[lsearch -exact -not $difference {0 0 0}] >= 0} { return unnamed }
    return [list $gone $new]
}

# instances by placement row, with the master counts and the cell lookup
proc read_instances {block} {
    set rows {}
    set masters {}
    set lookup [lrepeat [expr {$::lookup_tables * $::lookup_width}] {0 0 0}]
    set instances 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set record "[$inst getName] $master $x $y [$inst getOrient]"
        dict lappend rows $y $record
        dict incr masters $master
        lookup_add lookup $record
        incr instances
    }
    set layout_rows {}
    foreach y [lsort -integer [dict keys $rows]] {
        set records [lsort [dict get $rows $y]]
        dict set layout_rows $y [list [llength $records] [sha "[join $records \n]\n"]]
    }
    return [list $instances $masters $layout_rows $lookup]
}

proc instance_lines {block_name dbu instances masters layout_rows} {
    set lines [list "format $::digest_format" "block $block_name" "dbu $dbu" "instances $instances" "masters [dict size $masters]"]
    foreach master [lsort [dict keys $masters]] { lappend lines "master $master [dict get $masters $master]" }
    lappend lines "rows [dict size $layout_rows]"
    dict for {y row} $layout_rows { lappend lines "row $y [lindex $row 0] [lindex $row 1]" }
    return $lines
}

proc write_digest {digest comments lines} {
    set overall [sha "[join $lines \n]\n"]
    set channel [open $digest w]
    foreach comment $comments { puts $channel "# $comment" }
    puts $channel [join $lines \n]
    puts $channel "overall $overall"
    close $channel
    return $overall
}

# a digest's lines and overall hash, which must match
proc read_digest {digest} {
    if {![file exists $digest]} { stop "$digest does not exist" }
    set channel [open $digest r]
    set text [read $channel]
    close $channel
    set lines {}
    set overall ""
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        if {[regexp {^overall ([0-9a-f]{64})$} $line -> overall]} break
        lappend lines $line
    }
    if {$overall eq ""} { stop "$digest has no overall line" }
    if {[sha "[join $lines \n]\n"] ne $overall} {
        puts "FAIL digest $digest was edited: its overall SHA-256 does not match its lines"
        exit 1
    }
    return [list $lines $overall]
}

# A digest's lines by keyword, read as the kinds say: value, pair, entry (key
# and value), span (key and pair) or cell of a lookup. Other keywords stop
# the check.
proc parse_digest {digest lines kinds} {
    set parsed {}
    dict for {keyword kind} $kinds {
        if {$kind in {entry span cell}} { dict set parsed $keyword {} }
    }
    foreach line $lines {
        set words [split $line " "]
        set keyword [lindex $words 0]
        if {![dict exists $kinds $keyword]} { stop "$digest: unknown line $line" }
        switch [dict get $kinds $keyword] {
            value { dict set parsed $keyword [lindex $words 1] }
            pair { dict set parsed $keyword [lrange $words 1 2] }
            entry { dict set parsed $keyword [lindex $words 1] [lindex $words 2] }
            span { dict set parsed $keyword [lindex $words 1] [lrange $words 2 3] }
            cell {
                lassign $words - index count checks values
                dict lappend parsed $keyword [list $count [scan $checks %llx] [decode_value $values]]
            }
        }
    }
    return $parsed
}

# a row or group (count and hash) against the digest's; 1 if it differs
proc compare_pair {label before now noun difference} {
    if {$before eq $now} { return 0 }
    if {[lindex $before 0] == [lindex $now 0]} {
        fail "$label: [lindex $now 0] $noun in both, $difference"
    } else {
        fail "$label: [lindex $before 0] $noun in the digest, [lindex $now 0] in the layout"
    }
    return 1
}

# block, units, instance counts and rows; returns the number of changed rows
proc check_instances {parsed block_name dbu instances masters layout_rows} {
    if {[dict get $parsed block] ne $block_name} { fail "block: [dict get $parsed block] in the digest, $block_name in the layout" }
    if {[dict get $parsed dbu] != $dbu} { fail "database units: [dict get $parsed dbu] per um in the digest, $dbu in the layout" }

    if {[dict get $parsed instances] != $instances} { fail "instances: [dict get $parsed instances] in the digest, $instances in the layout" }
    set digest_masters [dict get $parsed master]
    foreach master [lsort -unique [concat [dict keys $digest_masters] [dict keys $masters]]] {
        set before [expr {[dict exists $digest_masters $master] ? [dict get $digest_masters $master] : 0}]
        set now [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
        if {$before != $now} { fail "master $master: $before in the digest, $now in the layout ([format %+d [expr {$now - $before}]])" }
    }

    set digest_rows [dict get $parsed row]
    set changed_rows 0
    foreach y [lsort -integer -unique [concat [dict keys $digest_rows] [dict keys $layout_rows]]] {
        set before [expr {[dict exists $digest_rows $y] ? [dict get $digest_rows $y] : {0 {}}}]
        set now [expr {[dict exists $layout_rows $y] ? [dict get $layout_rows $y] : {0 {}}}]
        incr changed_rows [compare_pair "row y [um $y] um" $before $now instances "records differ"]
    }
    return $changed_rows
}

set record_pattern {^(.+) (\S+) (-?\d+) (-?\d+) (\S+)$}

proc record_place {record} {
    regexp $::record_pattern $record -> name master x y orient
    return [list $name $master "([um $x], [um $y]) $orient"]
}

# FAIL lines for the cells that a peel named; returns the count of each kind
proc report_cells {peeled} {
    set gone {}
    set new {}
    foreach record [lindex $peeled 0] { dict set gone [lindex [record_place $record] 0] $record }
    foreach record [lindex $peeled 1] { dict set new [lindex [record_place $record] 0] $record }
    set kinds {}
    foreach name [lsort -unique [concat [dict keys $gone] [dict keys $new]]] {
        if {![dict exists $new $name]} {
            lassign [record_place [dict get $gone $name]] - master at
            fail_change kinds removed "removed $name ($master) from $at"
        } elseif {![dict exists $gone $name]} {
            lassign [record_place [dict get $new $name]] - master at
            fail_change kinds added "added $name ($master) at $at"
        } else {
            lassign [record_place [dict get $gone $name]] - master_before at_before
            lassign [record_place [dict get $new $name]] - master_now at_now
            if {$master_before eq $master_now && [lrange $at_before 0 1] eq [lrange $at_now 0 1]} {
                fail_change kinds turned "turned $name ($master_now) from $at_before to $at_now"
            } elseif {$master_before eq $master_now} {
                fail_change kinds moved "moved $name ($master_now) from $at_before to $at_now"
            } elseif {$at_before eq $at_now} {
                fail_change kinds resized "resized $name from $master_before to $master_now at $at_now"
            } else {
                fail_change kinds changed "changed $name from $master_before at $at_before to $master_now at $at_now"
            }
        }
    }
    return $kinds
}
