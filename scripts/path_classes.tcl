source [file join [file dirname [info script]] report_setup.tcl]

set corner [setting CORNER slow]
set side [setting SIDE max]
set database [setting DB [file join $project_dir build freeport_azr 6_final.odb]]
set parasitics [open_timed_layout $database $corner]

# path classes, first match wins
# Each pattern is matched against "startpoint -> endpoint".
set classes {
    "history read"        {*g_bank*u_macro/A_DOUT* -> *}
    "weight read"         {*u_weights*u_macro/A_DOUT* -> *}
    "writer to banks"     {u_writer.* -> g_bank*}
    "bank inputs"         {* -> g_bank*}
    "weight inputs"       {* -> u_weights.sram_*}
    "channel transit"     {g_bank* -> u_taps.*}
    "tap selection"       {* -> u_taps.*}
    "multiply stages"     {* -> u_mac.partial_*}
    "adder tree"          {* -> u_mac.tree_*}
    "rounding and output" {* -> u_output.*}
    "range input"         {rx_* -> *}
    "output ports"        {* -> az_*}
    "output ready"        {az_ready -> *}
    "ahb inputs"          {h* -> *}
    "ahb outputs"         {* -> h*}
}

proc class_of {text} {
    foreach {name pattern} $::classes {
        if {[string match $pattern $text]} { return $name }
    }
    return "other"
}

proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
}

# A path end lives only until the next timing query, so each is read at once.
set count [setting PATHS 20000]
set worst {}
foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set clock [clock_name [get_property $path endpoint_clock]]
    set launch [clock_name [get_property $path startpoint_clock]]
    set class [class_of "$start -> $end"]
    if {$class eq "other"} {
        set class "other $clock"
    }
    if {$launch ne $clock} {
        set class "$launch to $clock"
    }
    if {![dict exists $worst $class]} {
        dict set worst $class [list $slack 1 $start $end]
    } else {
        dict set worst $class [lreplace [dict get $worst $class] 1 1 [expr {[lindex [dict get $worst $class] 1] + 1}]]
    }
}

puts "worst [dict get {max setup min hold} $side] path by class, corner $corner, [file tail $database], $parasitics, clk_dsp [get_property [get_clocks clk_dsp] period] ns, $count worst endpoints read"
puts [format "%-22s %8s %6s  %s" class slack ends path]
foreach class [lsort -real -index 1 [lmap class [dict keys $worst] {list $class [lindex [dict get $worst $class] 0]}]] {
    lassign [dict get $worst [lindex $class 0]] slack ends start end
    puts [format "%-22s %8.3f %6d  %s -> %s" [lindex $class 0] $slack $ends $start $end]
}
