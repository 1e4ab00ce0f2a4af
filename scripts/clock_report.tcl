set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $project_dir build freeport_azr]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

source [file join $project_dir flow backend.tcl]

# The ECO is timed with the restricted kit, whose folder has the layout of
# the platform's for Liberty, layer RC and extraction rules.
set platform_dir [setting KIT_DIR $platform_dir]

set corner [setting CORNER slow]
set database [setting DB [file join $build_dir 6_final.odb]]
set insertion_limit [setting INSERTION_LIMIT 3.0]
set skew_limit [setting SKEW_LIMIT 0.6]
set tree_clock clk_dsp

set views {
    slow    {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C}
    fast    {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
    stop "CORNER must be one of [dict keys $views]"
}
if {![file exists $database]} {
    stop "$database does not exist"
}
# One corner is loaded a session, so that no latency mixes corners.
lassign [dict get $views $corner] cells macros
define_corners $corner
read_liberty -corner $corner [file join $platform_dir lib $cells.lib]
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty -corner $corner [file join $sram_dir lib $master$macros.lib]
}
read_db $database
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints func.sdc]
source [file join $platform_dir setRC.tcl]
set_propagated_clock [all_clocks]

# Routed layouts are extracted; a placed one gets the estimate that the
# clock tree stage uses.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_extracted_parasitics
    set parasitics "extracted"
} else {
    corner_rc
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set port [get_full_name [get_property [get_clocks $tree_clock] sources]]
set sinks [clock_sinks $port]
set latencies [sink_latencies $tree_clock $sinks]
if {![dict exists $latencies $corner] || [dict size [dict get $latencies $corner]] != [llength $sinks]} {
    stop "$tree_clock reaches [llength $sinks] sinks, but only some have a propagated latency"
}

set kinds {}
set late {}
set early {}
dict for {pin latency} [dict get $latencies $corner] {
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
set insertion [expr {[lindex $late 0] * 1e9}]
set skew [expr {([lindex $late 0] - [lindex $early 0]) * 1e9}]

puts "clock $tree_clock, corner $corner, [file tail $database], $parasitics"
dict for {kind values} $kinds {
    puts [format "  %-24s %5d  earliest %.3f  mean %.3f  latest %.3f ns" $kind [llength $values] \
        [expr {[tcl::mathfunc::min {*}$values] * 1e9}] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}] \
        [expr {[tcl::mathfunc::max {*}$values] * 1e9}]]
}
puts [format "  insertion %.3f ns at %s (limit %.3f ns)" $insertion [lindex $late 1] $insertion_limit]
puts [format "  skew      %.3f ns from %s (limit %.3f ns)" $skew [lindex $early 1] $skew_limit]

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
