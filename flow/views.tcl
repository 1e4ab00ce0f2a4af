set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $project_dir build freeport_azr]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set weight_master RM_IHPSG13_1P_256x48_c2_bm_bist

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# The wide derivative's cell is named freeport_azr_wide in its views, so
# that a chip library never holds two different cells of one name. Its
# layout keeps the RTL top's name.
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[setting LEVEL freeport_azr] eq "freeport_azr_wide"} {
    set bank_master RM_IHPSG13_1P_1024x32_c2_bm_bist
}
set design [setting CELL freeport_azr]
set layout_name freeport_azr

source [file join $project_dir flow backend.tcl]

# The ECO level is extracted and timed with the restricted kit, whose folder
# has the layout of the platform's for Liberty, LEF and extraction rules.
set platform_dir [file normalize [setting KIT_DIR $platform_dir]]

set view [setting VIEW ""]
set database [setting DB [file join $build_dir 6_final.odb]]
set views_dir [file normalize [setting VIEWS_DIR [file join $project_dir build views]]]
file mkdir $views_dir
set manifest [file join $views_dir ${design}_manifest.tsv]
set session $view

# Extraction and the sessions' own files go beside the views, not into the
# back end's folder.
set backend_dir [file join $views_dir work]
file mkdir $backend_dir

set corners {
    slow    {slow_1p08V_125C _slow_1p08V_125C}
    typical {typ_1p20V_25C _typ_1p20V_25C}
    fast    {fast_1p32V_m40C _fast_1p32V_m55C}
}

proc corner_label {corner} {
    if {![dict exists $::corners $corner]} {
        stop "CORNER must be one of [dict keys $::corners]"
    }
    return [lindex [dict get $::corners $corner] 0]
}

# Every file that a session takes kit data or the layout from is printed,
# and the sessions that write views list it in the set's manifest.
proc reads {role path} {
    set path [file normalize $path]
    if {![file exists $path]} {
        stop "$path does not exist"
    }
    puts "reads: $role $path"
    if {$::view in {lef pins timing sdc}} {
        set channel [open $::manifest a]
        puts $channel [join [list $::session $role $path] \t]
        close $channel
    }
    return $path
}

proc load_corners {names} {
    foreach corner $names { corner_label $corner }
    define_corners {*}$names
    foreach corner $names {
        lassign [dict get $::corners $corner] cells macros
        read_liberty -corner $corner [reads liberty [file join $::platform_dir lib sg13g2_stdcell_$cells.lib]]
        foreach master [list $::bank_master $::weight_master] {
            read_liberty -corner $corner [reads macro_liberty [file join $::sram_dir lib $master$macros.lib]]
        }
    }
}

# The database holds the technology that it was built with. The flow's
# set_layer_rc writes over the capacitance of Metal1 to Metal5 there, so the
# two top metals, which the restricted kit scales as well, tell the kits apart.
proc check_technology {} {
    set lef [file join $::platform_dir lef sg13g2_tech.lef]
    set text [read_text $lef]
    set tech [[ord::get_db] getTech]
    foreach name {TopMetal1 TopMetal2} {
        if {![regexp "\nLAYER $name\\s*\n(.*?)\nEND $name\\s*\n" $text -> body]
                || ![regexp {CPERSQDIST\s+(\S+)\s*;} $body -> area]
                || ![regexp {EDGECAPACITANCE\s+(\S+)\s*;} $body -> edge]} {
            stop "[file tail $lef] gives no capacitance for $name"
        }
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            stop "the database has no layer $name"
        }
        foreach {found wanted} [list [$layer getCapacitance] $area [$layer getEdgeCapacitance] $edge] {
            if {abs($found - $wanted) > 1e-6 * abs($wanted)} {
                stop "$name capacitance of the database ([$layer getCapacitance], [$layer getEdgeCapacitance]) differs from $lef ($area, $edge)"
            }
        }
    }
    reads tech_lef $lef
}

proc open_final {} {
    read_db [reads database $::database]
    check_technology
}

proc read_text {path} {
    if {![file exists $path]} {
        stop "$path does not exist"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# port declarations of the written netlist as {direction range name}
proc netlist_declarations {} {
    set path [file join $::views_dir $::design.v]
    set found [lmap {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} [read_text $path]] {
        list $direction [string trim $range] $name
    }]
    if {![llength $found]} {
        stop "$path declares no ports"
    }
    return $found
}

# the same as {name direction}, buses bit by bit
proc netlist_ports {} {
    set ports {}
    foreach declaration [netlist_declarations] {
        lassign $declaration direction range name
        if {![regexp {^\[(\d+):(\d+)\]$} $range -> msb lsb]} {
            lappend ports [list $name $direction]
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend ports [list $name\[$bit\] $direction]
        }
    }
    return $ports
}

switch -- $view {
    lef {
        open_final
        set block [ord::get_db_block]
        set lef [file join $views_dir $design.lef]

        # Every layer that the block draws on is blocked over the whole
        # outline, so the chip routes over it on TopMetal2 only.
        write_abstract_lef -bloat_occupied_layers $lef

        set text [read_text $lef]
        if {$design ne $layout_name} {
            set count [regsub -all -line "^(MACRO|  FOREIGN|END) ${layout_name}( |$)" $text "\\1 $design\\2" text]
            if {$count != 3} {
                stop "the LEF names $layout_name on $count lines, expected 3"
            }
            set channel [open $lef w]
            puts -nonewline $channel $text
            close $channel
        }
        set missing {}
        foreach bterm [$block getBTerms] {
            if {[string first "\n  PIN [$bterm getName]\n" $text] < 0} {
                lappend missing [$bterm getName]
            }
        }
        if {[llength $missing]} {
            stop "[llength $missing] ports missing from the LEF, first [lindex $missing 0]"
        }
        foreach supply {VDD VSS} {
            if {![regexp "\n  PIN $supply\n\[^\n\]*\n    USE (POWER|GROUND) ;\n    PORT\n      LAYER TopMetal1 ;" $text]} {
                stop "$supply is not a TopMetal1 pin of the LEF"
            }
        }
        if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
            stop "the LEF has no obstructions"
        }
        set blocked [lmap {- layer} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {set layer}]
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            if {$layer ni $blocked} {
                stop "the LEF leaves $layer open"
            }
        }
        puts "lef: [llength [$block getBTerms]] pins, VDD and VSS on TopMetal1, obstructions on [join $blocked {, }]"
    }

    pins {
        open_final
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set rows {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            set boxes {}
            foreach pin [$bterm getBPins] {
                lappend boxes {*}[$pin getBoxes]
            }
            if {[llength $boxes] != 1} {
                stop "$name has [llength $boxes] pin shapes, expected one"
            }
            set box [lindex $boxes 0]
            set edges {}
            if {[$box yMax] == [$die yMax]} { lappend edges north [expr {[$box xMin] + [$box xMax]}] }
            if {[$box xMax] == [$die xMax]} { lappend edges east [expr {[$box yMin] + [$box yMax]}] }
            if {[$box yMin] == [$die yMin]} { lappend edges south [expr {[$box xMin] + [$box xMax]}] }
            if {[$box xMin] == [$die xMin]} { lappend edges west [expr {[$box yMin] + [$box yMax]}] }
            if {[llength $edges] != 2} {
                stop "$name does not touch exactly one edge of the die"
            }
            lassign $edges edge twice
            lappend rows [list $edge [expr {$twice / 2.0 / $dbu}] $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName]]
        }

        # north and south edges run west to east, east and west edges south
        # to north
        set channel [open [file join $views_dir ${design}_pins.csv] w]
        puts $channel "edge,order,port,direction,layer,position_um"
        foreach edge {north east south west} {
            set order 0
            foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
                lassign $row - position name direction layer
                puts $channel [join [list $edge [incr order] $name $direction $layer [format %.3f $position]] ,]
            }
            puts "pins: $order on the $edge edge"
        }
        close $channel
    }

    timing {
        set corner [setting CORNER slow]
        set label [corner_label $corner]
        set session timing_$corner
        load_corners $corner
        open_final

        # parasitics
        reads rules [file join $platform_dir IHP_rcx_patterns.rules]
        set scaled [read_extracted_parasitics 1]
        set spef [file join $views_dir ${design}_$label.spef]
        set text [read_text [dict get $scaled $corner]]
        if {[regsub -line "^\\*DESIGN \"$layout_name\"$" $text "*DESIGN \"$design\"" text] != 1} {
            stop "the extracted parasitics name no design $layout_name"
        }
        set channel [open $spef w]
        puts -nonewline $channel $text
        close $channel
        file delete [dict get $scaled $corner]

        # constraints
        # The clock ports' set_driving_cell is dropped while func.sdc is
        # read. write_timing_model would add that buffer's delay to every
        # arc, and the chip times its own driver into the clock pin.
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {
            set ports [lmap port [lindex $args end] {
                if {[clock_of_port [get_full_name $port]] ne ""} continue
                set port
            }]
            if {[llength $ports]} {
                sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
            }
        }
        set ::clock_tree_built 1
        read_sdc [file join $project_dir constraints func.sdc]
        rename set_driving_cell {}
        rename sdc_set_driving_cell set_driving_cell

        # The parasitics are read again after the SDC. Without that, every
        # output arc of the model carries func.sdc's 20 fF load on top of the
        # table's own (90 ps at the slow corner).
        read_spef -corner $corner $spef

        set session_sdc [file join $backend_dir func_$corner.sdc]
        write_sdc -no_timestamp $session_sdc
        set driven [regexp -all -line -inline {^set_driving_cell .*} [read_text $session_sdc]]
        foreach port {clk_dsp clk_fab} {
            if {[lsearch -glob $driven "*\{$port\}*"] >= 0} {
                stop "$port still has a driving cell"
            }
        }
        puts "timing: clk_dsp and clk_fab undriven, set_driving_cell kept on [llength $driven] other inputs"

        set library ${design}_$label
        write_timing_model -scene $corner -library_name $library -cell_name $design [file join $views_dir $library.lib]
        puts "timing: $library.lib and ${design}_$label.spef written"
    }

    sdc {
        set mode [setting MODE func]
        if {$mode ni {func shift}} {
            stop "MODE must be func or shift"
        }
        set session sdc_$mode
        load_corners [dict keys $corners]
        open_final
        foreach corner [dict keys $corners] {
            set spef [file join $views_dir ${design}_[corner_label $corner].spef]
            if {![file exists $spef]} {
                stop "$spef does not exist, write the timing views first"
            }
            read_spef -corner $corner $spef
        }

        # The mode's SDC measures the clock arrival of this layout through the
        # sign-off tool's sdc.tcl. The hand-off copy holds the result, with
        # the reference pin that is nearest the mean at all three corners.
        set ::clock_tree_built 1
        read_sdc [file join $project_dir constraints $mode.sdc]
        set written [file join $views_dir ${design}_$mode.sdc]
        write_sdc -no_timestamp $written

        set text [read_text $written]
        if {$design ne $layout_name} {
            if {[regsub -line "^current_design $layout_name$" $text "current_design $design" text] != 1} {
                stop "${design}_$mode.sdc names no current design $layout_name"
            }
            set channel [open $written w]
            puts -nonewline $channel $text
            close $channel
        }
        if {[regexp -line {^\s*source\s} $text]} {
            stop "${design}_$mode.sdc still sources a file"
        }
        puts "sdc: $mode, [regexp -all -line {^set_input_delay .*-reference_pin} $text] input and [regexp -all -line {^set_output_delay .*-reference_pin} $text] output delays on a reference pin"
        foreach clock {clk_dsp clk_fab} {
            set means [lmap corner [dict keys $corners] {format %.3f [mean_clock_arrival $clock $corner]}]
            puts "sdc: $clock mean arrival [join $means {, }] ns at [join [dict keys $corners] {, }]"
        }
    }

    check {
        # manifest
        # Each writing session must have read its kit data from the level's
        # kit, and each timing view its own corner alone.
        set sessions {}
        foreach line [split [string trimright [read_text $manifest] \n] \n] {
            set fields [split $line \t]
            if {[llength $fields] != 3} {
                stop "unparsed line '$line' in [file tail $manifest]"
            }
            lassign $fields name role path
            dict lappend sessions $name [list $role $path]
        }
        set wanted [dict create lef {} pins {} sdc_func {} sdc_shift {}]
        foreach corner [dict keys $corners] {
            dict set wanted timing_$corner [list sg13g2_stdcell_[corner_label $corner].lib]
        }
        set all_libraries [lsort [lmap corner [dict keys $corners] {string cat sg13g2_stdcell_[corner_label $corner].lib}]]
        set failed 0
        set databases {}
        dict for {name libraries} $wanted {
            if {![dict exists $sessions $name]} {
                puts "FAIL: session $name missing from the manifest"
                incr failed
                continue
            }
            set rows [dict get $sessions $name]
            set counts {}
            foreach row $rows {
                lassign $row role path
                if {$role ni {database tech_lef liberty macro_liberty rules}} {
                    stop "unknown role $role of $name in [file tail $manifest]"
                }
                dict incr counts $role
                if {$role eq "database"} {
                    lappend databases $path
                }
                if {$role in {tech_lef liberty rules} && ![string match $platform_dir/* $path]} {
                    puts "FAIL: $name read $path, not from $platform_dir"
                    incr failed
                }
            }
            set found [lsort [lmap row [lsearch -all -inline -index 0 $rows liberty] {file tail [lindex $row 1]}]]
            if {[string match sdc_* $name]} {
                set libraries $all_libraries
            }
            if {$found ne [lsort $libraries]} {
                puts "FAIL: $name read the cell Liberty [expr {[llength $found] ? [join $found {, }] : {of no corner}}], expected [expr {[llength $libraries] ? [join $libraries {, }] : {none}}]"
                incr failed
            }
            set rules [expr {[dict exists $counts rules] ? [dict get $counts rules] : 0}]
            if {$rules != [string match timing_* $name]} {
                puts "FAIL: $name read $rules extraction rules files"
                incr failed
            }
            foreach role {database tech_lef} {
                if {![dict exists $counts $role] || [dict get $counts $role] != 1} {
                    puts "FAIL: $name did not read exactly one $role"
                    incr failed
                }
            }
        }
        if {[llength [lsort -unique $databases]] > 1} {
            puts "FAIL: the sessions read [llength [lsort -unique $databases]] databases"
            incr failed
        }
        if {$failed} {
            stop "[file tail $manifest]: $failed FAIL lines"
        }
        puts "check: [dict size $wanted] sessions read Liberty, extraction rules and technology from $platform_dir and [lindex $databases 0]"

        set ports [netlist_ports]

        # LEF
        read_lef [reads tech_lef [file join $platform_dir lef sg13g2_tech.lef]]
        read_lef [file join $views_dir $design.lef]
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            stop "$design.lef holds no macro $design"
        }
        set failed 0
        foreach port $ports {
            lassign $port name
            if {[$master findMTerm $name] eq "NULL"} {
                puts "FAIL: $name missing from $design.lef"
                incr failed
            }
        }

        # Liberty
        set names [dict keys $corners]
        define_corners {*}$names
        foreach corner $names {
            set library ${design}_[corner_label $corner]
            read_liberty -corner $corner [reads liberty [file join $views_dir $library.lib]]
            set cell [[sta::find_liberty $library] find_liberty_cell $design]
            if {$cell eq "NULL"} {
                stop "$library.lib holds no cell $design"
            }
            foreach port $ports {
                lassign $port name
                if {[$cell find_liberty_port $name] eq "NULL"} {
                    puts "FAIL: $name missing from $library.lib"
                    incr failed
                }
            }
        }
        if {$failed} {
            stop "$failed ports of the netlist missing from the views"
        }
        puts "check: [llength $ports] ports of $design.v in the LEF and in each Liberty"

        # clock to output
        # One instance of the block, with the clocks and every output wired
        # to ports, is timed at each corner.
        set wired [lmap declaration [netlist_declarations] {
            lassign $declaration direction range name
            if {$direction ne "output" && $name ni {clk_dsp clk_fab}} continue
            set declaration
        }]
        set probe [file join $backend_dir probe.v]
        set channel [open $probe w]
        puts $channel "module views_probe ([join [lmap declaration $wired {lindex $declaration 2}] {, }]);"
        foreach declaration $wired {
            puts $channel "  [join $declaration] ;"
        }
        puts $channel "  $design u_block ([join [lmap declaration $wired {
            set name [lindex $declaration 2]
            string cat .$name ($name)
        }] {, }]);"
        puts $channel "endmodule"
        close $channel
        read_verilog $probe
        link_design views_probe
        create_clock -name clk_dsp -period 8.51 [get_ports clk_dsp]
        create_clock -name clk_fab -period 16.0 [get_ports clk_fab]
        set_clock_groups -asynchronous -group clk_dsp -group clk_fab
        set_output_delay 0 -clock clk_dsp [all_outputs]
        set_output_delay 0 -clock clk_fab -add_delay [all_outputs]

        # An ideal clock would take the block's insertion delay off every
        # clock-to-output arc.
        set_propagated_clock [all_clocks]

        set outputs [lmap port $ports {
            lassign $port name direction
            if {$direction ne "output"} continue
            set name
        }]
        set slower 0
        foreach name $outputs {
            set arrivals {}
            foreach corner $names {
                set ends [find_timing_paths -to [get_ports $name] -path_delay max -scenes $corner]
                if {![llength $ends]} {
                    stop "$name has no clock-to-output arc at $corner"
                }
                lappend arrivals [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
            }
            lassign $arrivals slow typical fast
            if {!($slow > $typical && $typical > $fast)} {
                if {$slower < 10} {
                    puts [format "FAIL: %s clock to output %.3f ns slow, %.3f typical, %.3f fast" $name $slow $typical $fast]
                }
                incr slower
            }
            if {$name eq "az_valid"} {
                set example [format "az_valid %.3f ns slow, %.3f typical, %.3f fast" $slow $typical $fast]
            }
        }
        if {$slower} {
            stop "$slower outputs are not faster from slow to typical to fast"
        }
        puts "check: clock to output falls from slow to typical to fast on all [llength $outputs] outputs, $example"
        puts "PASS: views of $design"
    }

    check_sdc {
        set mode [setting MODE func]
        load_corners slow
        read_lef [reads tech_lef [file join $platform_dir lef sg13g2_tech.lef]]
        read_lef [reads cell_lef [file join $platform_dir lef sg13g2_stdcell.lef]]
        foreach master [list $bank_master $weight_master] {
            read_lef [reads macro_lef [file join $sram_dir lef $master.lef]]
        }
        read_verilog [file join $views_dir $design.v]
        link_design $design
        set sdc [file join $views_dir ${design}_$mode.sdc]
        if {![file exists $sdc]} {
            stop "$sdc does not exist"
        }
        tee -variable messages [list read_sdc $sdc]
        # the spare clock gates' enables are tied low and taken as 1 by the constraints
        regsub -all -line {^\[WARNING STA-1521\] .* on pin spare_gate_\d+/GATE\.$} $messages {} messages
        if {[regexp {WARNING|ERROR|Error} $messages]} {
            stop "${design}_$mode.sdc reads with warnings"
        }
        puts "PASS: ${design}_$mode.sdc reads alone, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
    }

    default {
        stop "VIEW must be lef, pins, timing, sdc, check or check_sdc"
    }
}
