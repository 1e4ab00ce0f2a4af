set kit_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/kit"}]

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set banned {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_mux2_1}
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set rc_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set factor 1.12

proc read_text {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    return $text
}

proc installed {relative} {
    if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
        error "FLOW_HOME is not set"
    }
    return [read_text [file join $::env(FLOW_HOME) platforms ihp-sg13g2 $relative]]
}

proc derived {relative} {
    return [read_text [file join $::kit_dir $relative]]
}

proc significant_digits {text} {
    regsub {[eE].*$} $text {} mantissa
    set digits [string trimleft [string map {. {} - {} + {}} $mantissa] 0]
    return [string length $digits]
}

# A derived value passes when it lies within half a unit of the last
# significant digit that the installed value is printed with, taken at
# three digits at least so that a one-digit value such as 1e-10 still
# tells a scaled value from an unscaled one.
proc scaled_ok {original derived} {
    if {![string is double -strict $original] || ![string is double -strict $derived]} {
        return 0
    }
    set expected [expr {$original * $::factor}]
    if {$expected == 0} {
        return [expr {$derived == 0}]
    }
    set digits [expr {max([significant_digits $original], 3)}]
    set step [expr {10.0 ** (floor(log10(abs($expected))) - $digits + 1)}]
    return [expr {abs($derived - $expected) <= $step / 2.0 + abs($expected) * 1e-12}]
}

proc problem {message} {
    lappend ::problems $message
}

proc banned_names {text} {
    set found {}
    foreach cell $::banned {
        if {[regexp "\\m$cell\\M" $text]} {
            lappend found $cell
        }
    }
    return $found
}

# liberty cells by brace depth, with the text outside them
proc liberty_cells {text} {
    set cells [dict create]
    set rest {}
    set depth 0
    set cell ""
    foreach line [split $text "\n"] {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            dict set cells $cell {}
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$cell ne ""} {
            dict append cells $cell $line\n
        } else {
            lappend rest $line
        }
        if {$depth <= 1} {
            set cell ""
        }
    }
    if {$depth != 0} {
        error "braces do not balance"
    }
    return [list $cells [join $rest "\n"]]
}

proc lef_macros {text} {
    set macros [dict create]
    set rest {}
    set macro ""
    foreach line [split $text "\n"] {
        if {$macro eq "" && [regexp {^MACRO\s+(\S+)\s*$} $line -> macro]} {
            dict set macros $macro {}
        }
        if {$macro ne ""} {
            dict append macros $macro $line\n
            if {[regexp {^END\s+(\S+)\s*$} $line -> name] && $name eq $macro} {
                set macro ""
            }
        } elseif {[string trim $line] ne ""} {
            lappend rest $line
        }
    }
    if {$macro ne ""} {
        error "macro $macro has no END"
    }
    return [list $macros [join $rest "\n"]]
}

# Both views must hold exactly the installed cells less the banned ones,
# each unchanged.
proc compare_cells {kind original derived} {
    lassign $original original_cells original_rest
    lassign $derived derived_cells derived_rest
    foreach cell $::banned {
        if {![dict exists $original_cells $cell]} {
            problem "banned $kind $cell is not in the installed file"
        }
    }
    set kept 0
    dict for {cell body} $original_cells {
        if {$cell in $::banned} continue
        if {![dict exists $derived_cells $cell]} {
            problem "$kind $cell is missing"
        } elseif {[dict get $derived_cells $cell] ne $body} {
            problem "$kind $cell differs from the installed one"
        } else {
            incr kept
        }
    }
    foreach cell [dict keys $derived_cells] {
        if {![dict exists $original_cells $cell]} {
            problem "$kind $cell is not in the installed file"
        }
    }
    if {$original_rest ne $derived_rest} {
        problem "text outside the ${kind}s differs from the installed file"
    }
    return $kept
}

proc check_liberty {name} {
    set text [derived lib/$name]
    foreach cell [banned_names $text] {
        problem "banned cell $cell is still named"
    }
    set kept [compare_cells cell [liberty_cells [installed lib/$name]] [liberty_cells $text]]
    return "$kept cells kept and unchanged, [llength $::banned] banned cells absent"
}

proc check_cell_lef {} {
    set text [derived lef/sg13g2_stdcell.lef]
    foreach cell [banned_names $text] {
        problem "banned macro $cell is still named"
    }
    set kept [compare_cells macro [lef_macros [installed lef/sg13g2_stdcell.lef]] [lef_macros $text]]
    return "$kept macros kept and unchanged, [llength $::banned] banned macros absent"
}

proc check_tech_lef {} {
    set original [split [installed lef/sg13g2_tech.lef] "\n"]
    set derived [split [derived lef/sg13g2_tech.lef] "\n"]
    if {[llength $original] != [llength $derived]} {
        problem "[llength $derived] lines, the installed file has [llength $original]"
        return ""
    }
    set layer ""
    set type ""
    set scaled {}
    set count 0
    foreach line $original new $derived {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
            set type ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)} $line -> type]} {
        } elseif {$type eq "ROUTING" && [regexp {^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$} $line -> head value tail]} {
            set keyword [lindex $head 0]
            if {![regexp {^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$} $new -> new_head new_value new_tail]
                || $new_head ne $head || $new_tail ne $tail} {
                problem "$layer $keyword line reads '$new'"
            } elseif {![scaled_ok $value $new_value]} {
                problem "$layer $keyword is $new_value, expected $::factor x $value"
            } else {
                dict lappend scaled $layer $keyword
                incr count
            }
            continue
        }
        if {$new ne $line} {
            problem "[expr {$layer eq "" ? "" : "$layer: "}]line '$new' differs from the installed '$line'"
        }
    }
    foreach layer $::routing_layers {
        set kinds [expr {[dict exists $scaled $layer] ? [lsort [dict get $scaled $layer]] : {}}]
        if {$kinds ne {CAPACITANCE EDGECAPACITANCE}} {
            problem "$layer has no scaled area and edge capacitance"
        }
    }
    return "$count capacitance values $::factor times the installed ones on [dict size $scaled] layers, resistances and all other lines unchanged"
}

# Pattern rows are spacing, coupling, fringe and resistance. RESOVER
# tables carry no capacitance and must be unchanged.
proc check_rules {} {
    set text [installed IHP_rcx_patterns.rules]
    set original [split $text "\n"]
    set derived [split [derived IHP_rcx_patterns.rules] "\n"]
    if {[llength $original] != [llength $derived]} {
        problem "[llength $derived] lines, the installed file has [llength $original]"
        return ""
    }
    if {![regexp -line {^LayerCount (\d+)$} $text -> layer_count]} {
        problem "the installed file gives no LayerCount"
        return ""
    }
    set table ""
    set count 0
    set rows 0
    set per_metal [dict create]
    foreach line $original new $derived {
        if {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+( UNDER \d+)?$} $line -> metal table]} {
        } elseif {[regexp {^END DIST$} $line]} {
            set table ""
        } elseif {$table ni {"" RESOVER} && [regexp {^[-+0-9.eE]+( [-+0-9.eE]+){3}$} $line]} {
            lassign [split $line " "] spacing coupling fringe resistance
            set fields [split $new " "]
            if {[llength $fields] != 4} {
                problem "Metal $metal $table row reads '$new'"
                continue
            }
            lassign $fields new_spacing new_coupling new_fringe new_resistance
            if {$new_spacing ne $spacing || $new_resistance ne $resistance} {
                problem "Metal $metal $table row '$new' changes spacing or resistance of '$line'"
            }
            incr rows
            foreach value [list $coupling $fringe] new_value [list $new_coupling $new_fringe] {
                if {![scaled_ok $value $new_value]} {
                    problem "Metal $metal $table capacitance $new_value, expected $::factor x $value"
                } elseif {$value != 0} {
                    dict incr per_metal $metal
                    incr count
                }
            }
            continue
        }
        if {$new ne $line} {
            problem "line '$new' differs from the installed '$line'"
        }
    }
    for {set metal 1} {$metal <= $layer_count} {incr metal} {
        if {![dict exists $per_metal $metal]} {
            problem "Metal $metal has no scaled capacitance"
        }
    }
    return "$count capacitance values $::factor times the installed ones on [dict size $per_metal] layers, spacing and resistance of $rows rows and all other lines unchanged"
}

proc check_rc {} {
    set original [split [installed setRC.tcl] "\n"]
    set derived [split [derived setRC.tcl] "\n"]
    if {[llength $original] != [llength $derived]} {
        problem "[llength $derived] lines, the installed file has [llength $original]"
        return ""
    }
    set pattern {^(set_layer_rc -layer \S+|set_wire_rc -signal|set_wire_rc -clock) -resistance (\S+) -capacitance (\S+)\s*$}
    set seen {}
    foreach line $original new $derived {
        if {![regexp $pattern $line -> target resistance value]} {
            if {$new ne $line} {
                problem "line '$new' differs from the installed '$line'"
            }
            continue
        }
        if {![regexp $pattern $new -> new_target new_resistance new_value] || $new_target ne $target} {
            problem "'$target' line reads '$new'"
        } elseif {$new_resistance ne $resistance} {
            problem "'$target' resistance is $new_resistance, installed $resistance"
        } elseif {![scaled_ok $value $new_value]} {
            problem "'$target' capacitance is $new_value, expected $::factor x $value"
        } else {
            lappend seen [lindex $target end]
        }
    }
    foreach target [concat $::rc_layers {-signal -clock}] {
        if {$target ni $seen} {
            problem "no scaled capacitance for $target"
        }
    }
    return "[llength $seen] capacitance values $::factor times the installed ones ([join $seen {, }]), resistances and all other lines unchanged"
}

# checks
set checks {}
foreach corner $corners {
    lappend checks lib/sg13g2_stdcell_$corner.lib [list check_liberty sg13g2_stdcell_$corner.lib]
}
lappend checks lef/sg13g2_stdcell.lef check_cell_lef lef/sg13g2_tech.lef check_tech_lef \
    IHP_rcx_patterns.rules check_rules setRC.tcl check_rc

set failed 0
foreach {file command} $checks {
    set problems {}
    if {[catch {{*}$command} summary]} {
        lappend problems $summary
    }
    if {[llength $problems]} {
        incr failed
        puts "FAIL $file: [lindex $problems 0]"
        foreach message [lrange $problems 1 9] {
            puts "    $message"
        }
        if {[llength $problems] > 10} {
            puts "    and [expr {[llength $problems] - 10}] more"
        }
    } else {
        puts "PASS $file: $summary"
    }
}

set total [expr {[llength $checks] / 2}]
if {$failed} {
    puts "kit check FAILED: $failed of $total files of $kit_dir"
    exit 1
}
puts "kit check passed: $total files of $kit_dir"
