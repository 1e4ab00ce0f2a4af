source [file join [file dirname [info script]] report_setup.tcl]

set corner [setting CORNER slow]
set database [setting DB [file join $build_dir 6_final.odb]]
set insertion_limit [setting INSERTION_LIMIT 3.0]
set skew_limit [setting SKEW_LIMIT 0.6]
set tree_clock clk_dsp

# One corner is loaded a session, so that no latency mixes corners.
set parasitics [open_timed_layout $database $corner]

# Both clocks are measured. Only clk_dsp has limits in the specification,
# so clk_fab is reported and not judged.
proc measure {clock} {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set sinks [clock_sinks $port]
    set latencies [sink_latencies $clock $sinks]
    if {![dict exists $latencies $::corner] || [dict size [dict get $latencies $::corner]] != [llength $sinks]} {
        stop "$clock reaches [llength $sinks] sinks, but only some have a propagated latency"
    }

    set kinds {}
    set late {}
    set early {}
    dict for {pin latency} [dict get $latencies $::corner] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            set kind "macro clock pins"
        } elseif {$::sink_source_edge($pin) eq "fall"} {
            set kind "falling-edge registers"
        } else {
            set kind "rising-edge registers"
        }
        dict lappend kinds $kind $latency
        if {$late eq "" || $latency > [lindex $late 0]} { set late [list $latency [get_full_name $pin]] }
        if {$early eq "" || $latency < [lindex $early 0]} { set early [list $latency [get_full_name $pin]] }
    }
    set all [concat {*}[dict values $kinds]]

    puts "clock $clock, corner $::corner, [file tail $::database], $::parasitics"
    dict for {kind values} $kinds {
        puts [format "  %-24s %5d  earliest %.3f  mean %.3f  latest %.3f ns" $kind [llength $values] \
            [expr {[tcl::mathfunc::min {*}$values] * 1e9}] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}] \
            [expr {[tcl::mathfunc::max {*}$values] * 1e9}]]
    }
    return [list [expr {[lindex $late 0] * 1e9}] [expr {([lindex $late 0] - [lindex $early 0]) * 1e9}] \
        [lindex $late 1] [lindex $early 1] [expr {[tcl::mathop::+ {*}$all] / [llength $all] * 1e9}]]
}

lassign [measure clk_fab] insertion skew late_pin early_pin mean
puts [format "  insertion %.3f ns at %s, mean %.3f ns (no limit)" $insertion $late_pin $mean]
puts [format "  skew      %.3f ns from %s (no limit)" $skew $early_pin]

lassign [measure $tree_clock] insertion skew late_pin early_pin mean
puts [format "  insertion %.3f ns at %s, mean %.3f ns (limit %.3f ns)" $insertion $late_pin $mean $insertion_limit]
puts [format "  skew      %.3f ns from %s (limit %.3f ns)" $skew $early_pin $skew_limit]

set failed 0
if {$insertion > $insertion_limit} {
    puts "FAIL: insertion delay over the limit at $corner"
    set failed 1
}
if {$skew > $skew_limit} {
    puts "FAIL: skew over the limit at $corner"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS: $tree_clock insertion and skew at $corner"
