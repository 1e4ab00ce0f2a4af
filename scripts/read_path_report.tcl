source [file join [file dirname [info script]] report_setup.tcl]

# A placed database has no clock tree yet, so with CLOCKS=ideal it is timed
# as the placement stages time it: ideal clocks and wires estimated from the
# placement, with the history macro of the level.
proc open_placed_layout {database corner} {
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
    set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
    if {[setting LEVEL freeport_azr] eq "freeport_azr_wide"} {
        set bank_master RM_IHPSG13_1P_1024x32_c2_bm_bist
    }
    lassign [dict get $views $corner] cells macros
    define_corners $corner
    read_liberty -corner $corner [file join $::platform_dir lib $cells.lib]
    foreach master [list $bank_master RM_IHPSG13_1P_256x48_c2_bm_bist] {
        read_liberty -corner $corner [file join $::sram_dir lib $master$macros.lib]
    }
    read_db $database
    # the spare gates' tied enables, taken as 1 by the constraints
    suppress_message STA 1521
    read_sdc [file join $::project_dir constraints func.sdc]
    source [file join $::platform_dir setRC.tcl]
    estimate_parasitics -placement
    return "placement estimate, ideal clocks"
}

set corner [setting CORNER slow]
set database [setting DB [file join $project_dir build freeport_azr 6_final.odb]]
set ideal [expr {[setting CLOCKS propagated] eq "ideal"}]
if {$ideal} {
    set parasitics [open_placed_layout $database $corner]
} else {
    set parasitics [open_timed_layout $database $corner]
}

# worst setup path out of each macro's read data
# A path end lives only until the next timing query, so its figures are read
# first. The capture clock is the early arrival at the endpoint's clock pin,
# and the margin is the rest of the required time: setup time and
# uncertainty less the reconvergence credit.
# With READ_SLACK_MIN (ns) a history bank whose read has less slack fails.
set slack_min [setting READ_SLACK_MIN ""]
set period [get_property [get_clocks clk_dsp] period]
puts "read paths, corner $corner, [file tail $database], $parasitics, clk_dsp $period ns"
puts [format "%-34s %7s %7s %7s %7s %7s %7s %7s  %s" macro clock to_out wire capture skew margin slack endpoint]
set failed 0
set macros [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { db_name $inst } else { continue }
}]
foreach inst [lsort -dictionary $macros] {
    set outputs [get_pins -quiet $inst/A_DOUT*]
    set path [lindex [find_timing_paths -through $outputs -path_delay max -group_path_count 1] 0]
    if {![llength $outputs] || $path eq ""} {
        puts "FAIL: no timed path leaves $inst"
        set failed 1
        continue
    }
    set slack [get_property $path slack]
    set endpoint [get_property $path endpoint]
    set points [get_property $path points]
    set output_arrival [get_property [lindex $points 0] arrival]
    set end_arrival [get_property [lindex $points end] arrival]

    # an ideal clock reaches every clock pin at 0, and the pins' own
    # arrivals would be those of the unbuffered clock net
    set clock 0.0
    if {!$ideal} {
        set clock [tcl::mathfunc::max {*}[get_property [get_pins $inst/A_CLK] arrival_max_rise]]
    }
    set clock_pin [get_pins -quiet [get_full_name [$endpoint instance]]/CLK]
    if {![llength $clock_pin]} {
        puts "FAIL: [get_full_name $endpoint] has no CLK pin"
        set failed 1
        continue
    }
    set capture 0.0
    if {!$ideal} {
        set capture [tcl::mathfunc::min {*}[get_property $clock_pin arrival_min_rise]]
    }
    set required [expr {$end_arrival + $slack}]
    set margin [expr {$period + $capture - $required}]
    puts [format "%-34s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s" $inst $clock [expr {$output_arrival - $clock}] \
        [expr {$end_arrival - $output_arrival}] $capture [expr {$capture - $clock}] $margin $slack [get_full_name $endpoint]]
    if {$slack_min ne "" && [string match g_bank* $inst] && $slack < $slack_min} {
        puts [format "FAIL: the read of %s has %.3f ns of slack, less than %s ns" $inst $slack $slack_min]
        set failed 1
    }
}

# capture lead of each history bank
# The late arrival of the bank's earliest capture register less that of its
# macro, both at this corner. With CAPTURE_RULE=1 a bank whose capture
# registers are clocked before its macro fails.
set rule [expr {[setting CAPTURE_RULE 0] eq "1"}]
if {!$ideal} {
    puts [format "%-34s %7s %7s %7s" bank macro capture lead]
    set block [ord::get_db_block]
    foreach inst [lsort -dictionary $macros] {
        if {[[[$block findInst [string map {[ \\[ ] \\]} $inst]] getMaster] getName] ne $bank_master} continue
        set gate_name [string map {u_sram.u_macro u_capture_gate.u_cell} $inst]
        set gate [$block findInst [string map {[ \\[ ] \\]} $gate_name]]
        if {$gate eq "NULL"} {
            puts "FAIL: no capture gate $gate_name"
            set failed 1
            continue
        }
        set registers [clock_sinks [[[$gate findITerm GCLK] getNet] getName]]
        if {![llength $registers]} {
            puts "FAIL: $gate_name clocks no register"
            set failed 1
            continue
        }
        set macro_clock [tcl::mathfunc::max {*}[get_property [get_pins $inst/A_CLK] arrival_max_rise]]
        set earliest [tcl::mathfunc::min {*}[lmap register $registers {
            tcl::mathfunc::max {*}[get_property [lindex $register 0] arrival_max_rise]
        }]]
        set lead [expr {$earliest - $macro_clock}]
        puts [format "%-34s %7.3f %7.3f %7.3f" $inst $macro_clock $earliest $lead]
        if {$rule && $lead < 0.0} {
            puts [format "FAIL: the capture registers of %s are clocked %.3f ns before its macro" $inst [expr {-$lead}]]
            set failed 1
        }
    }
}
if {$failed} {
    exit 1
}
