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
source [file join [file dirname [info script]] digest_procs.tcl]

set started [clock milliseconds]
set digest_format 1
set lookup_tables 3
set lookup_width 16
# (each table's cell is taken from 16 bits of one hash)

lassign [read_settings] database digest mode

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

# the layout as rows, master counts and lookup
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [read_instances $block] instances masters layout_rows lookup

if {$mode eq "write"} {
    set lines [instance_lines [$block getName] $dbu $instances $masters $layout_rows]
    lappend lines "lookup $lookup_tables $lookup_width" {*}[lookup_lines cell $lookup]
    set overall [write_digest $digest [list \
        "Generated file, do not edit: base-layer digest of [file tail [file dirname $database]]/[file tail $database], written by" \
        "  DB=$database DIGEST=$digest MODE=write env QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit scripts/base_digest.tcl" \
        "(make base-digest-write DIGEST_DB=$database DIGEST_FILE=$digest). A record is \"name master x y orient\"" \
        "(origin in database units, placement status left out); a row line is \"row y instances SHA-256\" of the" \
        "sorted records whose origin has that y, each ended by a newline. The lookup table cells let a check name a" \
        "few changed cells; overall is the SHA-256 of the lines above it that are not comments. See the script."] $lines]
    puts "wrote $digest: $instances instances, [dict size $masters] masters, [dict size $layout_rows] rows, overall $overall ([elapsed])"
    exit 0
}

# check: the digest, with its own overall hash
lassign [read_digest $digest] lines overall
set parsed [parse_digest $digest $lines {
    format value block value dbu value instances value masters value rows value lookup pair
    master entry row span cell cell
}]
if {[dict get $parsed format] != $digest_format} { stop "$digest is of format [dict get $parsed format], not $digest_format" }
if {[dict get $parsed lookup] ne [list $lookup_tables $lookup_width]} { stop "$digest has a lookup of [dict get $parsed lookup]" }

set failures 0
set changed_rows [check_instances $parsed [$block getName] $dbu $instances $masters $layout_rows]

# cells: the lookup of the digest less the layout's, peeled
set cell_peel [peel [dict get $parsed cell] $lookup $record_pattern]
set kinds {}
if {$cell_peel ne "unnamed"} {
    set kinds [report_cells $cell_peel]
} elseif {$failures} {
    fail "cells: too many changes for the digest's lookup to name them; the rows and counts above say where"
}

if {$failures} {
    set cells [expr {$cell_peel ne "unnamed" ? [join [lmap {kind count} $kinds {set _ "$count $kind"}] ", "] : "not named"}]
    puts "FAIL: $database differs from the base digest $digest: $changed_rows of [dict size [dict get $parsed row]] rows, cells $cells ([elapsed])"
    exit 1
}
puts "PASS: $database equals the base digest $digest: $instances instances, [dict size $masters] masters, [dict size $layout_rows] rows, overall $overall ([elapsed])"
exit 0
