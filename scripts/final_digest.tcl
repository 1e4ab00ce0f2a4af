# Digest of a final layout: every instance by placement row, fillers
# included, and every net's regular and special wiring by group.
#   DB=layout.odb DIGEST=file.digest MODE=write|check openroad -no_init -threads 4 -exit scripts/final_digest.tcl
source [file join [file dirname [info script]] digest_procs.tcl]

set started [clock milliseconds]
set digest_format 1
set lookup_tables 3
set lookup_width 32
set net_groups 256

lassign [read_settings] database digest mode

# coreutils' sha256sum is required, since tcllib's SHA-256 is far too slow
# for some 50 MB of wiring
set sha_command [auto_execok sha256sum]
if {$sha_command eq ""} { stop "sha256sum is not found" }
proc sha {text} {
    return [lindex [exec {*}$::sha_command << $text] 0]
}

# instances by placement row
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [read_instances $block] instances masters layout_rows cell_lookup

# The wiring is taken from a DEF of the layout written for the purpose. The
# DEF writer spells out every path, via and patch with names and
# coordinates, while the wire decoder's patch rectangles cannot be read from
# Tcl.
set channel [file tempfile def_path final_digest.def]
close $channel
write_def $def_path
set channel [open $def_path r]
set def [read $channel]
close $channel
file delete $def_path

# a section's text from its header line, and its statement count
proc section {name} {
    set start [string first "\n$name " $::def]
    if {$start < 0} { return [list "" 0] }
    set end [string first "\nEND $name\n" $::def $start]
    if {$end < 0} { stop "the DEF of $::database has no END $name" }
    set text [string range $::def [expr {$start + 1}] [expr {$end - 1}]]
    if {![regexp "^$name (\\d+) ;" $text -> count]} { stop "the DEF of $::database has no count of $name" }
    return [list $text $count]
}

# a section's statements as name and text
proc statements {name} {
    lassign [section $name] text count
    set result {}
    set start [string first "\n    - " $text]
    while {$start >= 0} {
        set next [string first "\n    - " $text [expr {$start + 1}]]
        set statement [string range $text [expr {$start + 1}] [expr {$next < 0 ? [string length $text] - 1 : $next - 1}]]
        if {![regexp {^    - (\S+)} $statement -> net]} { stop "unparsed $name statement in the DEF of $::database" }
        lappend result $net $statement
        set start $next
    }
    if {[llength $result] != 2 * $count} { stop "the DEF of $::database has [expr {[llength $result] / 2}] $name statements, not $count" }
    return $result
}

lassign [section VIAS] via_text vias
set via_hash [sha $via_text]

set specials {}
foreach {net statement} [statements SPECIALNETS] {
    dict set specials $net [sha $statement]
}

# A net's record for the lookup is its name and a 64-bit hash of its
# statement. The group is chosen by the name alone, so that a changed net
# stays in its group.
set net_lookup [lrepeat [expr {$lookup_tables * $lookup_width}] {0 0 0}]
set groups [lrepeat $net_groups {}]
set nets 0
foreach {net statement} [statements NETS] {
    lset groups [expr {[zlib crc32 $net] % $net_groups}] end+1 [list $net $statement]
    lookup_add net_lookup [format "%s %016llx" $net [quick_hash $statement 3]]
    incr nets
}
set layout_groups {}
for {set group 0} {$group < $net_groups} {incr group} {
    set members [lsort -index 0 [lindex $groups $group]]
    dict set layout_groups $group [list [llength $members] [sha "[join [lmap member $members {lindex $member 1}] \n]\n"]]
}
unset def groups

# the lines that the overall hash covers
set lines [instance_lines [$block getName] $dbu $instances $masters $layout_rows]
lappend lines "cells $lookup_tables $lookup_width"
lappend lines {*}[lookup_lines cell $cell_lookup]
lappend lines "vias $vias $via_hash"
lappend lines "specials [dict size $specials]"
dict for {net hash} $specials { lappend lines "special $net $hash" }
lappend lines "nets $nets" "groups $net_groups"
dict for {group row} $layout_groups { lappend lines "group $group [lindex $row 0] [lindex $row 1]" }
lappend lines "wires $lookup_tables $lookup_width"
lappend lines {*}[lookup_lines net $net_lookup]

if {$mode eq "write"} {
    set overall [write_digest $digest [list \
        "Generated file, do not edit: final-layout digest of [file tail [file dirname $database]]/[file tail $database]," \
        "written by scripts/final_digest.tcl with MODE=write."] $lines]
    puts "wrote $digest: $instances instances, [dict size $layout_rows] rows, $nets nets in $net_groups groups,\
        [dict size $specials] special nets, overall $overall ([elapsed])"
    exit 0
}

# check: the digest, with its own overall hash
lassign [read_digest $digest] digest_lines overall
set parsed [parse_digest $digest $digest_lines {
    format value block value dbu value instances value masters value rows value specials value nets value groups value
    cells pair wires pair vias pair master entry row span special entry group span cell cell net cell
}]
if {[dict get $parsed format] != $digest_format} { stop "$digest is of format [dict get $parsed format], not $digest_format" }
foreach table {cells wires} {
    if {[dict get $parsed $table] ne [list $lookup_tables $lookup_width]} { stop "$digest has a lookup of [dict get $parsed $table] for $table" }
}
if {[dict get $parsed groups] != $net_groups} { stop "$digest has [dict get $parsed groups] net groups, not $net_groups" }

set failures 0
set changed_rows [check_instances $parsed [$block getName] $dbu $instances $masters $layout_rows]

# cells named by the lookup
set cell_changes {}
set cell_peel [peel [dict get $parsed cell] $cell_lookup]
if {$cell_peel eq "unnamed"} {
    fail "cells: too many changes for the digest's lookup to name them; the rows and counts above say where"
} else {
    set cell_changes [report_cells $cell_peel]
}

# via definitions and special wiring
if {[dict get $parsed vias] ne [list $vias $via_hash]} {
    fail "via definitions: [lindex [dict get $parsed vias] 0] in the digest, $vias in the layout, definitions differ"
}
set digest_specials [dict get $parsed special]
foreach net [lsort -unique [concat [dict keys $digest_specials] [dict keys $specials]]] {
    if {![dict exists $specials $net]} {
        fail "special net $net: in the digest, not in the layout"
    } elseif {![dict exists $digest_specials $net]} {
        fail "special net $net: in the layout, not in the digest"
    } elseif {[dict get $specials $net] ne [dict get $digest_specials $net]} {
        fail "special net $net: wiring differs"
    }
}

# net groups
if {[dict get $parsed nets] != $nets} { fail "nets: [dict get $parsed nets] in the digest, $nets in the layout" }
set changed_groups 0
dict for {group row} $layout_groups {
    incr changed_groups [compare_pair "net group $group" [dict get $parsed group $group] $row nets "wiring differs"]
}

# nets named by the lookup
set net_changes {}
set net_peel [peel [dict get $parsed net] $net_lookup]
if {$net_peel eq "unnamed"} {
    fail "nets: too many changes for the digest's lookup to name them; the groups above say where"
} else {
    set gone [lsort -unique [lmap record [lindex $net_peel 0] {lindex $record 0}]]
    set new [lsort -unique [lmap record [lindex $net_peel 1] {lindex $record 0}]]
    foreach net [lsort -unique [concat $gone $new]] {
        if {$net ni $new} {
            fail_change net_changes removed "removed net $net"
        } elseif {$net ni $gone} {
            fail_change net_changes added "added net $net"
        } else {
            fail_change net_changes changed "net $net: wiring differs"
        }
    }
}

proc changes {peeled kinds} {
    if {$peeled eq "unnamed"} { return "not named" }
    if {[dict size $kinds] == 0} { return none }
    return [join [lmap {kind count} $kinds {set _ "$count $kind"}] ", "]
}
if {$failures} {
    puts "FAIL: $database differs from the final-layout digest $digest: $changed_rows of [dict size [dict get $parsed row]] rows,\
        $changed_groups of $net_groups net groups, cells [changes $cell_peel $cell_changes], nets [changes $net_peel $net_changes] ([elapsed])"
    exit 1
}
puts "PASS: $database equals the final-layout digest $digest: $instances instances, [dict size $layout_rows] rows,\
    $nets nets in $net_groups groups, [dict size $specials] special nets, overall $overall ([elapsed])"
exit 0
