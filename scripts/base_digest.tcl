# Base-layer digest of a layout: every instance's name, master, origin and
# orientation, filler, antenna and tie cells and macros included. Placement
# status is left out, since it does not reach the masks.
#
#   DB=layout.odb DIGEST=file.digest MODE=write   writes the digest of DB
#   DB=layout.odb DIGEST=file.digest MODE=check   compares DB with the digest:
#       PASS: ... and exit 0, or lines starting FAIL and exit 1
#
# A record is "name master x y orient", x and y the origin in database
# units and name as OpenDB spells it. The instances whose origins share a y
# make one row of the digest, with their count and the SHA-256 of their
# records sorted, each ended by a newline (the sha256sum of that text). The
# header counts the instances and each master. The lookup table is an invertible Bloom
# lookup table of all records (per cell: records, XOR of a 64-bit hash of
# each record, XOR of the records as numbers), so that a check names the
# cells that changed while they are few. The last line, overall, is the
# SHA-256 of every line above it that is neither blank nor a comment.
# Each SHA-256 is coreutils' sha256sum where it is found, tcllib's otherwise.
#
# Runs as env QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit
# scripts/base_digest.tcl, or through make base-digest-check and
# base-digest-write (eco/digest.mk).
package require sha256

set started [clock milliseconds]
set digest_format 1
set lookup_tables 3
set lookup_width 16
# (each table's cell is taken from 16 bits of one hash)

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

foreach name {DB DIGEST MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set (DB=... DIGEST=... MODE=write|check)" }
}
set database $::env(DB)
set digest $::env(DIGEST)
set mode $::env(MODE)
if {$mode ni {write check}} { stop "MODE is $mode, not write or check" }
if {![file exists $database]} { stop "$database does not exist" }

# SHA-256 in hex, from coreutils' sha256sum where it is found (ten times as
# fast) and from tcllib otherwise; both must agree on a sample first.
set sha_command [auto_execok sha256sum]
proc sha {text} {
    if {$::sha_command ne "" && [string is ascii $text]} {
        return [lindex [exec {*}$::sha_command << $text] 0]
    }
    return [sha2::sha256 -hex [encoding convertto utf-8 $text]]
}
if {$sha_command ne "" && [sha "spare_0_nand2_0 sg13g2_nand2_1 35040 33900 R0\n"] ne [sha2::sha256 -hex "spare_0_nand2_0 sg13g2_nand2_1 35040 33900 R0\n"]} {
    set sha_command ""
}

# splitmix64's finalizer on a seeded 64-bit value
proc mix {x seed} {
    set m 0xFFFFFFFFFFFFFFFF
    set z [expr {($x + $seed * 0x9E3779B97F4A7C15) & $m}]
    set z [expr {(($z ^ ($z >> 30)) * 0xBF58476D1CE4E5B9) & $m}]
    set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & $m}]
    return [expr {$z ^ ($z >> 31)}]
}

# the lookup table cells of a record, its 64-bit check hash and its value
proc lookup_terms {record} {
    set bytes [encoding convertto utf-8 $record]
    set x [expr {([zlib adler32 $bytes] << 32) | [zlib crc32 $bytes]}]
    set z [mix $x 1]
    set cells {}
    for {set table 0} {$table < $::lookup_tables} {incr table} {
        lappend cells [expr {$table * $::lookup_width + ($z >> (16 * $table)) % $::lookup_width}]
    }
    binary scan $bytes H* hex
    scan $hex %llx value
    return [list $cells [mix $x 2] $value]
}

proc value_text {value} {
    if {$value == 0} { return "" }
    set hex [format %llx $value]
    if {[string length $hex] % 2} { set hex 0$hex }
    return [encoding convertfrom utf-8 [binary format H* $hex]]
}

proc encode_value {value} {
    if {$value == 0} { return 0 }
    return [binary encode base64 [encoding convertto utf-8 [value_text $value]]]
}

proc decode_value {text} {
    if {$text eq "0"} { return 0 }
    binary scan [binary decode base64 -strict $text] H* hex
    scan $hex %llx value
    return $value
}

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

# the layout as rows, master counts and lookup
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
set masters {}
set lookup [lrepeat [expr {$lookup_tables * $lookup_width}] {0 0 0}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set record "[$inst getName] $master $x $y [$inst getOrient]"
    dict lappend rows $y $record
    dict incr masters $master
    lassign [lookup_terms $record] cells check value
    foreach cell $cells {
        lassign [lindex $lookup $cell] count checks values
        lset lookup $cell [list [incr count] [expr {$checks ^ $check}] [expr {$values ^ $value}]]
    }
}
set instances [llength [$block getInsts]]
set layout_rows {}
foreach y [lsort -integer [dict keys $rows]] {
    set records [lsort [dict get $rows $y]]
    dict set layout_rows $y [list [llength $records] [sha "[join $records \n]\n"]]
}

# the lines that the overall hash covers
proc data_lines {block_name dbu instances masters layout_rows lookup} {
    set lines [list "format $::digest_format" "block $block_name" "dbu $dbu" "instances $instances" "masters [dict size $masters]"]
    foreach master [lsort [dict keys $masters]] { lappend lines "master $master [dict get $masters $master]" }
    lappend lines "rows [dict size $layout_rows]"
    dict for {y row} $layout_rows { lappend lines "row $y [lindex $row 0] [lindex $row 1]" }
    lappend lines "lookup $::lookup_tables $::lookup_width"
    set index 0
    foreach cell $lookup {
        lassign $cell count checks values
        lappend lines [format "cell %d %d %016llx %s" $index $count $checks [encode_value $values]]
        incr index
    }
    return $lines
}

proc elapsed {} {
    return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

if {$mode eq "write"} {
    set lines [data_lines [$block getName] $dbu $instances $masters $layout_rows $lookup]
    set overall [sha "[join $lines \n]\n"]
    set channel [open $digest w]
    puts $channel "# Generated file, do not edit: base-layer digest of [file tail [file dirname $database]]/[file tail $database], written by"
    puts $channel "#   DB=$database DIGEST=$digest MODE=write env QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit scripts/base_digest.tcl"
    puts $channel "# (make base-digest-write DIGEST_DB=$database DIGEST_FILE=$digest). A record is \"name master x y orient\""
    puts $channel "# (origin in database units, placement status left out); a row line is \"row y instances SHA-256\" of the"
    puts $channel "# sorted records whose origin has that y, each ended by a newline. The lookup table cells let a check name a"
    puts $channel "# few changed cells; overall is the SHA-256 of the lines above it that are not comments. See the script."
    puts $channel [join $lines \n]
    puts $channel "overall $overall"
    close $channel
    puts "wrote $digest: $instances instances, [dict size $masters] masters, [dict size $layout_rows] rows, overall $overall ([elapsed])"
    exit 0
}

# check: the digest, with its own overall hash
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
set fields {}
set digest_masters {}
set digest_rows {}
set digest_lookup {}
foreach line $lines {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        format - block - dbu - instances - masters - rows { dict set fields [lindex $words 0] [lindex $words 1] }
        lookup { dict set fields lookup [lrange $words 1 2] }
        master { dict set digest_masters [lindex $words 1] [lindex $words 2] }
        row { dict set digest_rows [lindex $words 1] [lrange $words 2 3] }
        cell {
            lassign $words - index count checks values
            lappend digest_lookup [list $count [scan $checks %llx] [decode_value $values]]
        }
        default { stop "$digest: unknown line $line" }
    }
}
if {[dict get $fields format] != $digest_format} { stop "$digest is of format [dict get $fields format], not $digest_format" }
if {[dict get $fields lookup] ne [list $lookup_tables $lookup_width]} { stop "$digest has a lookup of [dict get $fields lookup]" }

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

if {[dict get $fields block] ne [$block getName]} { fail "block: [dict get $fields block] in the digest, [$block getName] in the layout" }
if {[dict get $fields dbu] != $dbu} { fail "database units: [dict get $fields dbu] per um in the digest, $dbu in the layout" }

# counts
if {[dict get $fields instances] != $instances} { fail "instances: [dict get $fields instances] in the digest, $instances in the layout" }
foreach master [lsort -unique [concat [dict keys $digest_masters] [dict keys $masters]]] {
    set before [expr {[dict exists $digest_masters $master] ? [dict get $digest_masters $master] : 0}]
    set now [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
    if {$before != $now} { fail "master $master: $before in the digest, $now in the layout ([format %+d [expr {$now - $before}]])" }
}

# rows
set changed_rows 0
foreach y [lsort -integer -unique [concat [dict keys $digest_rows] [dict keys $layout_rows]]] {
    set before [expr {[dict exists $digest_rows $y] ? [dict get $digest_rows $y] : {0 {}}}]
    set now [expr {[dict exists $layout_rows $y] ? [dict get $layout_rows $y] : {0 {}}}]
    if {$before eq $now} continue
    incr changed_rows
    if {[lindex $before 0] == [lindex $now 0]} {
        fail "row y [um $y] um: [lindex $now 0] instances in both, records differ"
    } else {
        fail "row y [um $y] um: [lindex $before 0] instances in the digest, [lindex $now 0] in the layout"
    }
}

# cells: the lookup of the digest less the layout's, peeled
set difference {}
foreach a $digest_lookup b $lookup {
    lappend difference [list [expr {[lindex $a 0] - [lindex $b 0]}] [expr {[lindex $a 1] ^ [lindex $b 1]}] [expr {[lindex $a 2] ^ [lindex $b 2]}]]
}
set gone {}
set new {}
set progress 1
while {$progress} {
    set progress 0
    for {set index 0} {$index < [llength $difference]} {incr index} {
        lassign [lindex $difference $index] count checks values
        if {abs($count) == 1} {
            set record [value_text $values]
            lassign [lookup_terms $record] cells check value
            if {$check == $checks && $index in $cells && [regexp {^(.+) (\S+) (-?\d+) (-?\d+) (\S+)$} $record -> name]} {
                if {$count == 1} { dict set gone $name $record } else { dict set new $name $record }
                foreach other $cells {
                    lassign [lindex $difference $other] c k v
                    lset difference $other [list [expr {$c - $count}] [expr {$k ^ $check}] [expr {$v ^ $value}]]
                }
                set progress 1
            }
        }
    }
}
set named [expr {[lsearch -exact -not $difference {0 0 0}] < 0}]
set kinds {}
proc record_place {record} {
    regexp {^(.+) (\S+) (-?\d+) (-?\d+) (\S+)$} $record -> name master x y orient
    return [list $name $master "([um $x], [um $y]) $orient"]
}
if {$named} {
    foreach name [lsort -unique [concat [dict keys $gone] [dict keys $new]]] {
        if {![dict exists $new $name]} {
            lassign [record_place [dict get $gone $name]] - master at
            fail "removed $name ($master) from $at"
            dict incr kinds removed
        } elseif {![dict exists $gone $name]} {
            lassign [record_place [dict get $new $name]] - master at
            fail "added $name ($master) at $at"
            dict incr kinds added
        } else {
            lassign [record_place [dict get $gone $name]] - master_before at_before
            lassign [record_place [dict get $new $name]] - master_now at_now
            if {$master_before eq $master_now && [lrange $at_before 0 1] eq [lrange $at_now 0 1]} {
                fail "turned $name ($master_now) from $at_before to $at_now"
                dict incr kinds turned
            } elseif {$master_before eq $master_now} {
                fail "moved $name ($master_now) from $at_before to $at_now"
                dict incr kinds moved
            } elseif {$at_before eq $at_now} {
                fail "resized $name from $master_before to $master_now at $at_now"
                dict incr kinds resized
            } else {
                fail "changed $name from $master_before at $at_before to $master_now at $at_now"
                dict incr kinds changed
            }
        }
    }
} elseif {$failures} {
    fail "cells: too many changes for the digest's lookup to name them; the rows and counts above say where"
}

if {$failures} {
    set cells [expr {$named ? [join [lmap {kind count} $kinds {set _ "$count $kind"}] ", "] : "not named"}]
    puts "FAIL: $database differs from the base digest $digest: $changed_rows of [dict size $digest_rows] rows, cells $cells ([elapsed])"
    exit 1
}
puts "PASS: $database equals the base digest $digest: $instances instances, [dict size $masters] masters, [dict size $layout_rows] rows, overall $overall ([elapsed])"
exit 0
