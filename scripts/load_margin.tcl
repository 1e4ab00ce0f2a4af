source [file join [file dirname [info script]] report_setup.tcl]

set database [setting DB [file join $build_dir 6_final.odb]]
set spef [setting SPEF ""]
set share [setting SHARE 0.9]

# slow corner, with sign-off's extraction where it is given
if {$spef eq ""} {
    set parasitics [open_timed_layout $database slow]
} else {
    if {![file exists $spef]} { stop "$spef does not exist" }
    define_corners slow
    read_liberty -corner slow [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]
    foreach master [list $bank_master RM_IHPSG13_1P_256x48_c2_bm_bist] {
        read_liberty -corner slow [file join $sram_dir lib ${master}_slow_1p08V_125C.lib]
    }
    if {![file exists $database]} { stop "$database does not exist" }
    read_db $database
    set ::clock_tree_built 1
    read_sdc [file join $project_dir constraints func.sdc]
    set_propagated_clock [all_clocks]
    read_spef $spef
    set parasitics [file tail $spef]
}

set loaded [loads_over 0.0]
if {[llength $loaded] < 1000} {
    stop "only [llength $loaded] loaded outputs have a Liberty limit"
}
set over [loads_over $share]
puts "load margin of [file tail $database] at the slow corner ($parasitics): [llength $loaded] outputs"
foreach item [lrange $loaded 0 4] {
    puts [format "  %-56s %-18s %5.1f%%" [lindex $item 1] [lindex $item 2] [expr {100 * [lindex $item 0]}]]
}
if {[llength $over]} {
    foreach item $over {
        puts [format "FAIL: %s (%s) at %.1f%% of its limit" [lindex $item 1] [lindex $item 2] [expr {100 * [lindex $item 0]}]]
    }
    puts [format "FAIL: %d outputs over %.0f%% of their limit" [llength $over] [expr {100 * $share}]]
    exit 1
}
puts [format "PASS: every output at most %.0f%% of its limit, worst %.1f%%" [expr {100 * $share}] [expr {100 * [lindex $loaded 0 0]}]]
