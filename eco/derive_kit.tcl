set kit_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/kit"}]

proc stop {message} {
    puts stderr "ERROR: $message"
    exit 1
}

if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
    stop "FLOW_HOME is not set"
}
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set banned [concat $delay_cells {sg13g2_inv_1 sg13g2_buf_1 sg13g2_mux2_1}]
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set factor 1.12

proc read_text {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    return $text
}

# Other makes may read the kit while it is derived again, so a file that
# keeps its contents is left alone and a changed one is replaced by a rename.
proc write_text {path text} {
    if {[file exists $path] && [read_text $path] eq $text} {
        return
    }
    set temporary $path.[pid]
    set channel [open $temporary wb]
    puts -nonewline $channel $text
    close $channel
    file rename -force $temporary $path
}

# Values keep the exponent style of the kit and up to ten significant
# digits, so the product of two short decimals is printed exactly.
proc scaled {text} {
    if {![string is double -strict $text]} {
        stop "'$text' is not a number"
    }
    set value [expr {$text * $::factor}]
    if {$value == 0} {
        return $text
    }
    if {![regexp {[eE]} $text]} {
        return [format %.10g $value]
    }
    regexp {^(-?\d)\.?(\d*?)0*e([-+]\d+)$} [format %.9e $value] -> lead fraction exponent
    if {$fraction ne ""} {
        append lead . $fraction
    }
    return $lead[expr {[string first E $text] >= 0 ? "E" : "e"}]$exponent
}

# liberty
# Cell groups are cut by brace depth. Delay cells are found by name and
# footprint, so a new one in a later kit stops the run instead of passing.
set liberty_text {}
foreach corner $corners {
    set name sg13g2_stdcell_$corner.lib
    set lines [split [read_text [file join $platform_dir lib $name]] "\n"]
    set kept {}
    set removed {}
    set cells {}
    set depth 0
    set skip 0
    set cell ""
    foreach line $lines {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $line -> cell]} {
            lappend cells $cell
            set skip [expr {$cell in $banned}]
            if {$skip} {
                lappend removed $cell
            }
        }
        if {$depth == 2 && $cell ne "" && [regexp {^\s*cell_footprint\s*:\s*"?DLY} $line] && $cell ni $delay_cells} {
            stop "$name: $cell has a delay footprint but is not banned"
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {!$skip} {
            lappend kept $line
        }
        if {$depth <= 1} {
            set skip 0
            set cell ""
        }
    }
    if {$depth != 0} {
        stop "$name: braces do not balance"
    }
    foreach cell $cells {
        if {[regexp -nocase {dly|delay} $cell] && $cell ni $delay_cells} {
            stop "$name: delay cell $cell is not in the banned list"
        }
    }
    foreach cell $banned {
        if {$cell ni $removed} {
            stop "$name: banned cell $cell not found"
        }
    }
    dict set liberty_text $name [join $kept "\n"]
    lappend summary "lib/$name: [llength $removed] cells removed ([join $removed {, }]), [expr {[llength $cells] - [llength $removed]}] kept"
}

# cell lef
set name sg13g2_stdcell.lef
set kept {}
set removed {}
set macro ""
set drop_blank 0
foreach line [split [read_text [file join $platform_dir lef $name]] "\n"] {
    if {$macro eq "" && [regexp {^MACRO\s+(\S+)\s*$} $line -> found] && $found in $banned} {
        set macro $found
    }
    if {$macro ne ""} {
        if {[regexp "^END\\s+[string map {. \\.} $macro]\\s*\$" $line]} {
            lappend removed $macro
            set macro ""
            set drop_blank 1
        }
        continue
    }
    if {$drop_blank && [string trim $line] eq ""} {
        set drop_blank 0
        continue
    }
    set drop_blank 0
    lappend kept $line
}
if {$macro ne ""} {
    stop "$name: macro $macro has no END"
}
foreach cell $banned {
    if {$cell ni $removed} {
        stop "$name: banned macro $cell not found"
    }
}
set cell_lef_text [join $kept "\n"]
lappend summary "lef/$name: [llength $removed] macros removed"

# technology lef
set name sg13g2_tech.lef
set kept {}
set layer ""
set type ""
set found_layers {}
set layer_caps {}
set count 0
foreach line [split [read_text [file join $platform_dir lef $name]] "\n"] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
        set type ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)} $line -> type]} {
        if {$type eq "ROUTING"} {
            lappend found_layers $layer
        }
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\\s*\$" $line]} {
        set layer ""
    } elseif {$type eq "ROUTING" && [regexp {^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$} $line -> head value tail]} {
        set line $head[scaled $value]$tail
        dict lappend layer_caps $layer [lindex $head 0]
        incr count
    }
    lappend kept $line
}
if {$found_layers ne $routing_layers} {
    stop "$name: routing layers are $found_layers, expected $routing_layers"
}
foreach layer $routing_layers {
    set kinds [expr {[dict exists $layer_caps $layer] ? [lsort [dict get $layer_caps $layer]] : {}}]
    if {$kinds ne {CAPACITANCE EDGECAPACITANCE}} {
        stop "$name: $layer does not give exactly one area and one edge capacitance"
    }
}
set tech_lef_text [join $kept "\n"]
lappend summary "lef/$name: $count capacitance values scaled on [llength $routing_layers] layers"

# extraction rules
# A pattern row is spacing, coupling, fringe and resistance, so the second
# and third columns are scaled. RESOVER tables hold resistance by two
# spacings (the last row repeats a spacing in the third column), so they are
# copied unchanged.
set name IHP_rcx_patterns.rules
set kept {}
set table ""
set rows_left 0
set metal 0
array set rule_count {}
set text [read_text [file join $platform_dir $name]]
if {![regexp -line {^LayerCount (\d+)$} $text -> layer_count] || $layer_count != [llength $routing_layers]} {
    stop "$name: expected LayerCount [llength $routing_layers]"
}
foreach line [split $text "\n"] {
    if {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+( UNDER \d+)?$} $line -> metal table]} {
        set rows_left -1
    } elseif {[regexp {^DIST count (\d+) width } $line -> rows]} {
        if {$table eq "" || $rows_left >= 0} {
            stop "$name: DIST line outside a table"
        }
        set rows_left $rows
    } elseif {$table ne "" && [regexp {^END DIST$} $line]} {
        if {$rows_left != 0} {
            stop "$name: Metal $metal $table table has the wrong number of rows"
        }
        set table ""
    } elseif {[regexp {^[-+0-9.eE]+( [-+0-9.eE]+)*$} $line]} {
        if {$table eq "" || $rows_left <= 0 || [llength $line] != 4} {
            stop "$name: unexpected row '$line'"
        }
        incr rows_left -1
        if {$table ne "RESOVER"} {
            lassign [split $line " "] spacing coupling fringe resistance
            foreach value [list $coupling $fringe] {
                if {$value != 0} {
                    incr rule_count($metal)
                }
            }
            set line [join [list $spacing [scaled $coupling] [scaled $fringe] $resistance] " "]
        }
    }
    lappend kept $line
}
for {set metal 1} {$metal <= $layer_count} {incr metal} {
    if {![info exists rule_count($metal)]} {
        stop "$name: no capacitance found for Metal $metal"
    }
}
set rules_text [join $kept "\n"]
set total 0
foreach metal [lsort -integer [array names rule_count]] {
    incr total $rule_count($metal)
    lappend per_layer "[lindex $routing_layers $metal-1] $rule_count($metal)"
}
lappend summary "$name: $total capacitance values scaled ([join $per_layer {, }])"

# layer rc
set name setRC.tcl
set kept {}
set rc_layers {}
set wires {}
set count 0
foreach line [split [read_text [file join $platform_dir $name]] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)\s*$} $line -> layer value]} {
        lappend rc_layers $layer
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance \S+ -capacitance (\S+)\s*$} $line -> kind value]} {
        lappend wires $kind
    } else {
        if {![regexp {^\s*#} $line] && [regexp -- {-capacitance} $line]} {
            stop "$name: unexpected capacitance in '$line'"
        }
        lappend kept $line
        continue
    }
    regsub -- {(-capacitance\s+)\S+} $line "\\1[scaled $value]" line
    lappend kept $line
    incr count
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {[llength [lsearch -all -exact $rc_layers $layer]] != 1} {
        stop "$name: no single set_layer_rc for $layer"
    }
}
foreach kind {signal clock} {
    if {$kind ni $wires} {
        stop "$name: no set_wire_rc -$kind"
    }
}
set rc_text [join $kept "\n"]
lappend summary "$name: $count capacitance values scaled ([join $rc_layers {, }], wire signal and clock)"

# write
# Every view is derived before the first file is written, so a stop leaves
# the previous kit untouched.
file mkdir [file join $kit_dir lib] [file join $kit_dir lef]
dict for {name text} $liberty_text {
    write_text [file join $kit_dir lib $name] $text
}
write_text [file join $kit_dir lef sg13g2_stdcell.lef] $cell_lef_text
write_text [file join $kit_dir lef sg13g2_tech.lef] $tech_lef_text
write_text [file join $kit_dir IHP_rcx_patterns.rules] $rules_text
write_text [file join $kit_dir setRC.tcl] $rc_text

puts "derived kit from $platform_dir into $kit_dir"
puts [join $summary "\n"]
