source [file join [file dirname [info script]] report_setup.tcl]

set corner [setting CORNER slow]
set database [setting DB [file join $project_dir build freeport_azr 6_final.odb]]
set parasitics [open_timed_layout $database $corner]

# worst setup path out of each macro's read data
# A path end lives only until the next timing query, so its figures are read
# first. The capture clock is the early arrival at the endpoint's clock pin,
# and the margin is the rest of the required time: setup time and
# uncertainty less the reconvergence credit.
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

    set clock [tcl::mathfunc::max {*}[get_property [get_pins $inst/A_CLK] arrival_max_rise]]
    set clock_pin [get_pins -quiet [get_full_name [$endpoint instance]]/CLK]
    if {![llength $clock_pin]} {
        puts "FAIL: [get_full_name $endpoint] has no CLK pin"
        set failed 1
        continue
    }
    set capture [tcl::mathfunc::min {*}[get_property $clock_pin arrival_min_rise]]
    set required [expr {$end_arrival + $slack}]
    set margin [expr {$period + $capture - $required}]
    puts [format "%-34s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s" $inst $clock [expr {$output_arrival - $clock}] \
        [expr {$end_arrival - $output_arrival}] $capture [expr {$capture - $clock}] $margin $slack [get_full_name $endpoint]]
}
if {$failed} {
    exit 1
}
