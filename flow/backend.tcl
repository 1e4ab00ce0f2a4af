set backend_dir [file join $project_dir build backend]
if {[info exists level] && $level ne "freeport_azr"} {
    set backend_dir [file join $project_dir build backend_$level]
}
# the derivative keeps its stage reports beside its databases
if {[info exists level] && $level eq "freeport_azr_wide"} {
    set backend_dir [file join $project_dir build $level backend]
}
file mkdir $backend_dir
if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
}

proc db_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc loads_of {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
}

proc liberty_cell {master} {
    return [lindex [get_lib_cells -quiet */[$master getName]] 0]
}

proc clock_input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# Port and polarity that reach a clock pin, through buffers, inverters and
# clock gates. Anything else on the way is a structure the back end does not
# know, so it stops the stage.
proc clock_source {iterm} {
    set inverted 0
    set pin $iterm
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return {} }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return {} }
        if {[string match *dbBTerm* $driver]} {
            return [list [$driver getName] $inverted]
        }
        set inst [$driver getInst]
        set cell [liberty_cell [$inst getMaster]]
        if {$cell ne "" && [$cell is_buffer]} {
            set pin [lindex [loads_of_inst $inst] 0]
        } elseif {$cell ne "" && [$cell is_inverter]} {
            set pin [lindex [loads_of_inst $inst] 0]
            set inverted [expr {!$inverted}]
        } else {
            set pin [clock_input_of $inst]
            if {$pin eq "NULL"} {
                stop "clock pin [db_name [$iterm getInst]]/[[$iterm getMTerm] getName] is driven through [db_name $inst] ([[$inst getMaster] getName])"
            }
        }
    }
    stop "clock pin [db_name [$iterm getInst]]/[[$iterm getMTerm] getName] has no source within 64 cells"
}

proc loads_of_inst {inst} {
    return [lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { set iterm } else { continue }
    }]
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc clock_of_port {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} { return [get_name $clock] }
        }
    }
    return ""
}

proc std_cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_decap_* [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc slack_ns {corner side} {
    set scene [sta::find_scene $corner]
    return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
}

proc tns_ns {corner side} {
    set scene [sta::find_scene $corner]
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
}

# One line a stage in build/backend/runs.tsv, and a picture of the layout.
proc record_stage {stage started {extra {}}} {
    set minutes [expr {([clock seconds] - $started) / 60.0}]
    set fields [list \
        stage $stage \
        minutes [format %.1f $minutes] \
        setup_wns_slow [format %.3f [slack_ns slow max]] \
        setup_tns_slow [format %.2f [tns_ns slow max]] \
        setup_wns_fast [format %.3f [slack_ns fast max]] \
        hold_wns_slow [format %.3f [slack_ns slow min]] \
        hold_wns_fast [format %.3f [slack_ns fast min]] \
        hold_tns_fast [format %.2f [tns_ns fast min]] \
        cell_area_um2 [format %.0f [std_cell_area]] \
        instances [llength [[ord::get_db_block] getInsts]] \
        worst_load_slow [string map {" " ","} [worst_load]]]
    lappend fields {*}$extra
    set line [join [lmap {key value} $fields {string cat $key=$value}] "\t"]
    puts "record: $line"
    set channel [open [file join $::backend_dir runs.tsv] a]
    puts $channel "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}]\t$line"
    close $channel
    catch {save_image -width 600 [file join $::backend_dir $stage.png]}
}

# Instances in the order of a serpentine over horizontal bands, south to
# north, alternating direction. The band height balances the run along each
# band against the steps between bands.
proc serpentine {insts} {
    set points [lmap inst $insts {concat [centre_of $inst] [list $inst]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
    set band [expr {max(3.78, sqrt(3.0 * $width * $height / [llength $insts]))}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set bands {}
    foreach point $points {
        dict lappend bands [expr {int(([lindex $point 1] - $bottom) / $band)}] $point
    }
    set order {}
    foreach index [lsort -integer [dict keys $bands]] {
        set sorted [lsort -real -index 0 [dict get $bands $index]]
        if {$index % 2} { set sorted [lreverse $sorted] }
        lappend order {*}[lmap point $sorted {lindex $point 2}]
    }
    return $order
}

proc pin_roles {pin} {
    set roles {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        dict lappend roles [$edge role] $edge
    }
    $edges finish
    return $roles
}

# Clock pins of registers and macros reached from a port through buffers,
# inverters and clock gates, as {pin active_edge}. Pins that take the clock
# as data stop the stage.
proc clock_sinks {port} {
    sta::worst_slack_cmd max
    set sinks {}
    set front [list [get_nets $port]]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                if {[dict exists $seen $load]} continue
                dict set seen $load 1
                set roles [pin_roles $load]
                if {[dict exists $roles "Reg Clk to Q"]} {
                    set arc [lindex [[lindex [dict get $roles "Reg Clk to Q"] 0] timing_arcs] 0]
                    lappend sinks [list $load [$arc from_edge_name]]
                } elseif {[dict exists $roles combinational]} {
                    foreach edge [dict get $roles combinational] {
                        set output [get_nets -quiet -of_objects [$edge to_pin]]
                        if {$output ni {"" NULL}} { lappend next $output }
                    }
                } elseif {[[[sta::sta_to_db_inst [$load instance]] getMaster] getType] ne "CORE_ANTENNACELL"} {
                    stop "[get_full_name $load] takes $port as neither a clock pin nor a buffer input"
                }
            }
        }
        set front [lsort -unique $next]
    }
    return $sinks
}

# Late arrival of each sink's active edge, less the ideal edge time, for
# every loaded corner: {corner {pin seconds}}. The clock edge that reaches
# each pin is left in ::sink_source_edge.
proc sink_latencies {clock sinks} {
    sta::worst_slack_cmd max
    set clock_object [sta::find_clock $clock]
    set result {}
    foreach sink $sinks {
        lassign $sink pin edge
        set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
        set found {}
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner name mark]} continue
            if {$name ne $clock} continue
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set ::sink_source_edge($pin) $source_edge
            set latency [expr {[$path arrival] - [$clock_object time $source_edge]}]
            if {![dict exists $found $corner] || $latency > [dict get $found $corner]} {
                dict set found $corner $latency
            }
        }
        $paths finish
        dict for {corner latency} $found {
            dict set result $corner $pin $latency
        }
    }
    return $result
}

# Extracted parasitics of a routed layout for each loaded corner. The rules
# are nominal, so the capacitance is scaled by 1.12 at the slow corner and
# 0.88 at the fast one, the spread of the kit's other extraction sets.
#
# Extraction rewrites the wires of the database and drops the router's
# patches, and the detailed router misreads the rewritten wires (DRT-1010,
# and 360,000 violations in its first pass on a layout that had routed
# clean). A database is therefore saved before its extraction, and a
# layout that is routed again takes its parasitics from the SPEF of another
# session.
#
# Make runs several sessions on one layout side by side (the clock reports
# and their failure tests), so each session writes SPEF files of its own
# name and deletes them once read, unless asked to keep the scaled ones.
proc read_extracted_parasitics {{keep 0}} {
    set spef [file join $::backend_dir extracted_[pid].spef]
    extract_to_spef [file join $::platform_dir IHP_rcx_patterns.rules] $spef
    set scaled [read_scaled_spef $spef]
    file delete $spef
    if {!$keep} {
        file delete {*}[dict values $scaled]
    }
    return $scaled
}

proc extract_to_spef {rules spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}

proc read_scaled_spef {spef} {
    set files {}
    set channel [open $spef]
    set text [read $channel]
    close $channel
    foreach corner [sta::scenes] {
        set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
        set scaled [file join $::backend_dir [file rootname [file tail $spef]]_$corner.spef]
        set channel [open $scaled w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $scaled
        dict set files $corner $scaled
    }
    return $files
}

# The platform's wire RC, with the capacitance scaled as in extraction at
# each loaded corner, so that repairs see the wires that sign-off will see.
# Clock nets are estimated on Metal4, where the tree is routed.
proc corner_rc {} {
    set channel [open [file join $::platform_dir setRC.tcl]]
    set text [read $channel]
    close $channel
    foreach corner [sta::scenes] {
        set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
        foreach {- kind layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?} $text] {
            if {$capacitance eq ""} {
                set_layer_rc -corner $corner -$kind $layer -resistance $resistance
            } else {
                set_layer_rc -corner $corner -$kind $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            }
        }
        regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance
        set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        set_wire_rc -corner $corner -clock -layer Metal4
    }
}

# One corner's views, the layout, the functional constraints with the tree
# built, and its parasitics. A routed layout is extracted, and a placed one
# gets the estimate of the clock tree stage. Returns which of the two.
proc open_timed_layout {database corner} {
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
    lassign [dict get $views $corner] cells macros
    define_corners $corner
    read_liberty -corner $corner [file join $::platform_dir lib $cells.lib]
    foreach master [list $::bank_master RM_IHPSG13_1P_256x48_c2_bm_bist] {
        read_liberty -corner $corner [file join $::sram_dir lib $master$macros.lib]
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc [file join $::project_dir constraints func.sdc]
    source [file join $::platform_dir setRC.tcl]
    set_propagated_clock [all_clocks]

    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            read_extracted_parasitics
            return "extracted"
        }
    }
    corner_rc
    estimate_parasitics -placement
    return "placement estimate"
}

# The scan inputs and scan_out pins that a net reaches through buffers and
# delay cells.
proc scan_successors {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out\[*} [$bterm getName]]} { lappend found $bterm }
            }
            foreach load [loads_of $net] {
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "SCD"} {
                    lappend found $inst
                    continue
                }
                set cell [liberty_cell [$inst getMaster]]
                if {$cell ne "" && [$cell is_buffer]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# Each chain of the layout as {index flops}, followed from scan_in to
# scan_out. A chain that forks or does not reach its own scan_out stops the
# stage.
proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set flops {}
        set net [$bterm getNet]
        while 1 {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                stop "chain $index forks or ends after [llength $flops] flops"
            }
            set next [lindex $next 0]
            if {[string match *dbBTerm* $next]} {
                if {[$next getName] ne "scan_out\[$index\]"} {
                    stop "chain $index ends on [$next getName]"
                }
                break
            }
            lappend flops $next
            set net [[$next findITerm Q] getNet]
        }
        lappend chains [list $index $flops]
    }
    return [lsort -integer -index 0 $chains]
}
# supply connections of a database read from DEF
proc global_connections {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Cells named in moving are legalized. Every other placed cell is locked
# for the run, so that it keeps its site.
proc legalize {moving} {
    set block [ord::get_db_block]
    set free {}
    foreach inst $moving { dict set free $inst 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $free $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# every net that the router has to take up needs a guide
proc check_guides {} {
    set missing 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {![llength [$net getGuides]]} {
            if {$missing < 10} {
                puts "no guide for [$net getName]"
            }
            incr missing
        }
    }
    if {$missing} {
        stop "$missing nets without wires have no guides"
    }
}

proc signal_nets_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}

proc unroute {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc masters {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result $inst [[$inst getMaster] getName]
    }
    return $result
}


# Antenna diodes count as loads in the timer but not against the fanout
# limit of eight. Nets that only the diodes take over it are kept out of
# repair_design, which would otherwise give the diodes a buffer of their own.
proc diode_fanout_nets {} {
    set guarded {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set loads [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
        set diodes 0
        foreach load [loads_of $net] {
            if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                incr diodes
            } else {
                incr loads
            }
        }
        if {$loads <= 8 && $loads + $diodes > 8} {
            dict set guarded [db_name $net] 1
        }
    }
    return [get_nets -quiet [dict keys $guarded]]
}

# A SPEF name map holds instances and nets together, so an instance and a
# net of one name make the timer drop that net's parasitics (STA-1652).
proc check_unique_names {} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} { lappend clashes [db_name $net] }
    }
    if {[llength $clashes]} {
        stop "[llength $clashes] nets share their name with an instance: [lrange $clashes 0 9]"
    }
}

proc electrical_violations {report} {
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
    set channel [open $report]
    set count [regexp -all {VIOLATED} [read $channel]]
    close $channel
    return $count
}

# margins on the signed-off layout: hold at the fast corner and load at the
# slow one, with a few ps kept for the step to sign-off's extraction
set load_share 0.9
set hold_floor 0.010
set hold_margin 0.03

# Each output's load limit in the slow corner's Liberty, by cell and pin (a
# bus by its name), in farads. A cell's pin without a limit of its own takes
# the library's default.
proc liberty_load_limits {} {
    if {[info exists ::liberty_load_limits]} { return $::liberty_load_limits }
    set files [list [file join $::platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]]
    foreach master [list $::bank_master RM_IHPSG13_1P_256x48_c2_bm_bist] {
        lappend files [file join $::sram_dir lib ${master}_slow_1p08V_125C.lib]
    }
    set limits {}
    foreach file $files {
        set default ""
        set cell ""
        set pin ""
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                set default $value
            } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
                set pin ""
            } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\[\s]+)} $line -> pin]} {
            } elseif {[regexp {^\s*direction\s*:\s*"?output} $line] && $cell ne "" && $pin ne "" && $default ne ""} {
                if {![dict exists $limits $cell/$pin]} { dict set limits $cell/$pin [expr {$default * 1e-12}] }
            } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne ""} {
                dict set limits $cell/$pin [expr {$value * 1e-12}]
            }
        }
        close $channel
    }
    set ::liberty_load_limits $limits
    return $limits
}

# Output pins loaded over a share of their Liberty limit at the slow corner,
# worst first, as {share pin cell}. The loads are the timer's, so they are
# extracted where parasitics have been read.
proc loads_over {share} {
    set limits [liberty_load_limits]
    set scene [sta::find_scene slow]
    set found {}
    foreach pin [get_pins -hierarchical -filter "direction==output" *] {
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} continue
        set cell [get_property [$pin instance] ref_name]
        regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} port
        if {![dict exists $limits $cell/$port]} continue
        set ratio [expr {[$net capacitance $scene max] / [dict get $limits $cell/$port]}]
        if {$ratio > $share} { lappend found [list $ratio [get_full_name $pin] $cell] }
    }
    return [lsort -real -decreasing -index 0 $found]
}

proc worst_load {} {
    set worst [lindex [loads_over 0.0] 0]
    return [format "%.1f%% %s" [expr {100.0 * [lindex $worst 0]}] [lindex $worst 1]]
}

# A driver loaded over its share on the extracted wires is sized up in its
# family to the first size whose limit takes the load with that share to
# spare. The resizer's own margin judges unchanged nets by their global
# routes, which left a capture register at 296 of 300 fF after extraction.
proc size_up_over {share} {
    set limits [liberty_load_limits]
    set sized 0
    foreach item [loads_over $share] {
        lassign $item ratio name cell
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [$pin instance]]
        regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} port
        set load [expr {$ratio * [dict get $limits $cell/$port]}]
        if {![regexp {^(.*_)(\d+)$} $cell -> family drive]} {
            puts [format "loads: %s (%s) at %.0f%% has no larger size" $name $cell [expr {100 * $ratio}]]
            continue
        }
        set chosen ""
        foreach larger [list [expr {$drive * 2}] [expr {$drive * 4}] [expr {$drive * 8}]] {
            if {![dict exists $limits $family$larger/$port] || [llength [get_lib_cells -quiet */$family$larger]] == 0} continue
            if {[[ord::get_db] findMaster $family$larger] eq "NULL"} continue
            set chosen $family$larger
            if {$load <= $share * [dict get $limits $family$larger/$port]} break
        }
        if {$chosen eq ""} {
            puts [format "loads: %s (%s) at %.0f%% has no larger size" $name $cell [expr {100 * $ratio}]]
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $chosen]
        incr sized
        puts [format "loads: %s at %.0f%% of its limit, %s sized up to %s" $name [expr {100 * $ratio}] [db_name $inst] $chosen]
    }
    return $sized
}

# Hold on the extracted wires. Each endpoint short of the margin gets a
# buffer in front of it, beside it, and a second round takes what one buffer
# did not cure. The resizer would judge these paths by estimated wires, which
# left the ECO level's hwdata[30] at +1 ps in release 1.2.
proc hold_buffers_at {margin buffer_cell} {
    set added 0
    for {set round 1} {$round <= 2} {incr round} {
        set short {}
        foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [$path_end pin]
            if {[$pin is_top_level_port]} {
                puts "hold: output port [get_full_name $pin] at [format %.3f [expr {[$path_end slack] * 1e9}]] ns is left to the port budget"
                continue
            }
            dict set short [get_full_name $pin] [$path_end slack]
        }
        if {[dict size $short] == 0} break
        dict for {name slack} $short {
            set pin [get_pins $name]
            set inst [sta::sta_to_db_inst [$pin instance]]
            lassign [centre_of $inst] x y
            incr added
            insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list $x $y] -buffer_name hold_margin_$added -net_name hold_margin
            puts [format "hold: %s at %.3f ns gets hold_margin_%d (round %d)" $name [expr {$slack * 1e9}] $added $round]
        }
    }
    return $added
}

# The resizer judges a net that it has not changed by its global route,
# which can be far shorter than the routed net: a buffer left at 311 fF
# against 300 drove 291 fF of routed wire over a half-perimeter of 550 um.
# The driver of each pin still over its limit on the extracted wires is
# sized up one step in its family.
proc size_up_leftover_drivers {} {
    set report [file join $::backend_dir leftover_[pid].rpt]
    electrical_violations $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    file delete $report

    set drivers {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            stop "the load report names $name, which the timer does not find"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict set drivers [sta::sta_to_db_inst [$driver instance]] 1
        }
    }
    foreach inst [dict keys $drivers] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $master -> family drive]} continue
        foreach larger [list [expr {$drive * 2}] [expr {$drive * 4}] [expr {$drive * 8}]] {
            set bigger [[ord::get_db] findMaster $family$larger]
            if {$bigger ne "NULL" && [llength [get_lib_cells -quiet */$family$larger]]} {
                $inst swapMaster $bigger
                puts "loads: [db_name $inst] sized up from $master to $family$larger"
                break
            }
        }
    }
}

# Load and slew repair on a routed layout whose extracted parasitics are
# loaded. The resizer estimates the nets that it changes from placement, and
# every net of a changed or moved cell loses its wires for the router.
proc repair_routed_loads {margin} {
    set block [ord::get_db_block]
    set guarded [diode_fanout_nets]
    set before [masters]
    set places {}
    foreach inst [$block getInsts] { dict set places $inst [$inst getLocation] }

    global_route -start_incremental
    if {[llength $guarded]} { set_dont_touch $guarded }
    repair_design -slew_margin $margin -cap_margin $margin
    if {[llength $guarded]} { unset_dont_touch $guarded }
    size_up_leftover_drivers

    # The margins are judged on the timer, which keeps the extracted wires of
    # every net that the resizer left unchanged. Sizing up first makes the
    # resizer stop on its parasitics (EST-0104).
    puts "loads: [size_up_over $::load_share] drivers sized up for the load margin"
    puts "loads: [hold_buffers_at $::hold_margin sg13g2_buf_2] buffers added for the hold margin"
    set changed {}
    foreach inst [$block getInsts] {
        if {![dict exists $before $inst] || [dict get $before $inst] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    legalize $changed
    global_route -end_incremental

    set moved {}
    foreach inst [$block getInsts] {
        if {[dict exists $places $inst] && [dict get $places $inst] ne [$inst getLocation]} { lappend moved $inst }
    }
    set nets [signal_nets_of [concat $changed $moved]]
    puts "loads: [llength $changed] cells added or resized, [llength $moved] moved, wires of [unroute $nets] nets removed"
    check_guides
    return [llength $changed]
}

# Hold and load margins on the extracted layout, as findings.
proc margin_misses {} {
    set misses {}
    set hold [slack_ns fast min]
    if {$hold < $::hold_floor} { lappend misses [format "hold %.3f ns at the fast corner, below %.3f" $hold $::hold_floor] }
    foreach item [loads_over $::load_share] {
        lappend misses [format "load of %s (%s) at %.1f%% of its limit" [lindex $item 1] [lindex $item 2] [expr {100 * [lindex $item 0]}]]
    }
    return $misses
}

# Diode rounds, then buffers on the nets that diodes cannot cure. Each round
# reruns the router's first passes.
#
# A diode protects only the metal of its own layer and below, so a long
# Metal2 run that the router joins to its diodes through Metal3 keeps its
# ratio: one net stayed at 247 against 200 after five rounds. A gate that
# still breaks the rule gets a buffer midway between it and its driver.
# Routing the net again can move the long run to another of its gates, so
# this repeats up to three times. Returns the violations left.
proc repair_routed_antennas {route_arguments rounds diode_options report_prefix} {
    for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
        repair_antennas $::diode {*}$diode_options
        detailed_route {*}$route_arguments
    }

    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 3} {incr pass} {
        set pass_report ${report_prefix}_pass$pass.rpt
        if {![check_antennas -report_file $pass_report]} break
        set channel [open $pass_report]
        set net_name ""
        set pin_name ""
        set splits {}
        while {[gets $channel line] >= 0} {
            if {[regexp {^Net: (\S+)} $line -> net_name]} continue
            if {[regexp {^  Pin: +(\S+)} $line -> pin_name]} continue
            if {[string match *VIOLATED* $line]} { dict set splits $pin_name $net_name }
        }
        close $channel
        global_route -start_incremental
        dict for {pin_name net_name} $splits {
            set net [$block findNet $net_name]
            set driver ""
            set gate ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                if {"[db_name [$iterm getInst]]/[[$iterm getMTerm] getName]" eq [string map {\\ {}} $pin_name]} {
                    set gate [$iterm getInst]
                }
            }
            if {$driver eq "" || $gate eq ""} {
                stop "antenna report names $pin_name on $net_name, which the database does not have"
            }
            lassign [centre_of $driver] driver_x driver_y
            lassign [centre_of $gate] load_x load_y
            # insert_buffer appends its own counter to both names, so the
            # buffer and its net take different stems
            set buffer [insert_buffer -net [get_nets $net_name] -load_pins [get_pins $pin_name] -buffer_cell sg13g2_buf_4 \
                -location [list [expr {($driver_x + $load_x) / 2.0}] [expr {($driver_y + $load_y) / 2.0}]] \
                -buffer_name antenna_split_buffer -net_name antenna_split_net]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            puts "antenna: $pin_name on $net_name split by [get_full_name $buffer] at the midpoint (pass $pass)"
        }
        detailed_placement
        global_route -end_incremental
        detailed_route {*}$route_arguments
    }
    check_unique_names
    firm_spares
    return [check_antennas -report_file ${report_prefix}.rpt]
}

# A database read from DEF has lost its dont_touch marks, as the ECO level
# of R27 did, so the spare field's gates, ties, diodes and tie nets get them
# again. Spare registers and clock gates stay free, as at their creation.
proc protect_spares {} {
    set block [ord::get_db_block]
    set cells 0
    set nets 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [db_name $inst]]} continue
        if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
        $inst setDoNotTouch 1
        incr cells
    }
    foreach net [$block getNets] {
        if {[regexp {^spare_.*_net$} [db_name $net]]} {
            $net setDoNotTouch 1
            incr nets
        }
    }
    puts "spare field: $cells cells and $nets tie nets marked dont_touch"
}

# The ECO's routing stage of R27 left one spare register PLACED at its place
# after the diode rounds, so every spare is made FIRM again. The spare report
# judges the places.
proc firm_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [db_name $inst]] || [$inst getPlacementStatus] eq "FIRM"} continue
        $inst setPlacementStatus FIRM
        incr count
    }
    if {$count} { puts "spares made FIRM again: $count" }
}
