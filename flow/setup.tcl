set project_dir [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "freeport_azr"}]
set build_dir [file join $project_dir build $level]
set installed_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]

# Liberty, LEF, layer RC and extraction rules. The speed grade is built in the
# restricted kit of the kit update, whose folder has the platform's layout for
# these files.
set platform_dir $installed_dir
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
    set platform_dir [file normalize $::env(KIT_DIR)]
}
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {$level eq "freeport_azr_wide"} {
    set bank_master RM_IHPSG13_1P_1024x32_c2_bm_bist
}
set weight_master RM_IHPSG13_1P_256x48_c2_bm_bist
file mkdir $build_dir

# corners
define_corners slow fast
read_liberty -corner slow [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty -corner fast [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master [list $bank_master $weight_master] {
    read_liberty -corner slow [file join $sram_dir lib ${master}_slow_1p08V_125C.lib]
    read_liberty -corner fast [file join $sram_dir lib ${master}_fast_1p32V_m55C.lib]
}

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

# any warning while reading is a name that matches nothing or a dropped command
proc read_constraints {} {
    tee -variable messages [list read_sdc [file join $::project_dir constraints flow.sdc]]
    # the spare clock gates' enables are tied low and taken as 1 by the constraints
    regsub -all -line {^\[WARNING STA-1521\] .* on pin spare_gate_\d+/GATE\.$} $messages {} messages
    if {[regexp {WARNING|ERROR|Error} $messages]} {
        stop "constraints/flow.sdc reads with warnings"
    }
}

proc open_stage {database} {
    read_db [file join $::build_dir $database]
    read_constraints
    source [file join $::platform_dir setRC.tcl]
    set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
}

# an open SCD pin is a scan input not stitched yet; any other finding stops the stage
proc check_constraints {} {
    set unstitched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm SCD]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            dict set unstitched [string map {\\ {}} [$inst getName]/SCD] 1
        }
    }
    tee -quiet -variable messages {check_setup -verbose}
    set problems {}
    set section ""
    foreach line [split $messages "\n"] {
        if {[string trim $line] eq ""} continue
        # the spare clock gates' enables, tied low and taken as 1 by the constraints
        if {[regexp {STA-1521\] .* on pin spare_gate_\d+/GATE\.$} $line]} continue
        if {![string match " *" $line]} {
            set section $line
            if {![string match "*unconstrained endpoints*" $line]} {
                lappend problems $line
            }
        } elseif {![string match "*unconstrained endpoints*" $section] || ![dict exists $unstitched [string map {\\ {}} [string trim $line]]]} {
            lappend problems "$section [string trim $line]"
        }
    }
    if {[llength $problems]} {
        puts [join [lrange $problems 0 19] "\n"]
        stop "check_setup reports [llength $problems] problems"
    }
    if {[dict size $unstitched]} {
        puts "check_setup: [dict size $unstitched] unstitched scan inputs"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stop "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            stop "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                stop "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] != 10} {
        stop "found [llength $macros] macros, expected 10"
    }
}

# every supply pin on a supply net of its own kind
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        stop "$open supply pins are not connected"
    }
}

proc save_stage {database} {
    write_db [file join $::build_dir $database]
}
