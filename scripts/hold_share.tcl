set project_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set database [setting DB [file join $project_dir build freeport_azr 6_final.odb]]
set limit [setting LIMIT 8.0]
# repair_timing -hold names every buffer it inserts hold<number>, and the
# hold margin step of the routed layout hold_margin_<number>
set pattern [setting PATTERN {^hold([0-9]+|_margin_.*)$}]

if {![file exists $database]} {
    puts "ERROR: $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros, fill, decap and taps are not cell area.
set total 0.0
set hold 0.0
set count 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $area}]
    if {[regexp $pattern [$inst getName]]} {
        set hold [expr {$hold + $area}]
        incr count
        dict incr masters [$master getName]
    }
}
if {$total == 0} {
    puts "ERROR: $database holds no standard cells"
    exit 1
}

set share [expr {100.0 * $hold / $total}]
puts "[file tail $database]: $count hold buffers, [format %.0f $hold] um2 of [format %.0f $total] um2 cell area"
dict for {name number} $masters {
    puts "  $name $number"
}
puts [format "hold buffer share %.2f %% (limit %.2f %%)" $share $limit]
if {$share > $limit} {
    puts "FAIL: hold buffers exceed the limit"
    exit 1
}
puts "PASS: hold buffer share"
