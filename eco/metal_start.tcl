# Common start of a metal-only fix on the spare field: the settings, the
# DEF wire machinery, the scratch routing session and the start layout's
# wires, cells and pins. A fix script sources this file, makes its
# connections, lists them in changed_nets and fix_insts, and sources
# eco/metal_route.tcl for the routing, antenna cure, checks and views.
#
# The detailed router, run on the whole layout, also rips up wires of nets
# that the fix does not touch. The changed nets are therefore routed as usual
# first, and if any other net moved, again in a scratch session read from
# DEF in which every other routed net is special wiring that the router
# cannot move. That session's wiring of the changed nets is spliced into the
# layout, and the other nets keep their start wires.


set project_dir [file normalize [file join [file dirname [info script]] ..]]
set start_script [file normalize [info script]]
set installed_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set platform_dir $installed_dir
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set weight_master RM_IHPSG13_1P_256x48_c2_bm_bist

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

set step [setting METAL_FIX_STEP ""]
set start_db [file normalize [setting START_DB [file join $project_dir build freeport_azr_eco 6_final.odb]]]
set kit_dir [file normalize [setting KIT_DIR [file join $project_dir build kit]]]
set out_dir [file normalize [setting METAL_FIX_DIR [file join $project_dir build metal_fix]]]
set method [setting METAL_FIX_METHOD auto]
# METAL_FIX_DIODE=1 puts a cluster diode on the load's new net after the
# first scratch routing even without a violation, so that the diode step
# of the procedure can be run once where no route breaks the rule.
set force_diode [setting METAL_FIX_DIODE 0]
set threads [setting THREADS 4]
file mkdir $out_dir

source [file join $project_dir flow backend.tcl]
set backend_dir $out_dir

set spare_diode sg13g2_antennanp
set route_arguments {-verbose 1 -droute_end_iter 64}

proc out_file {name} {
    return [file join $::out_dir $name]
}

# views of the kit, as eco/eco.tcl reads them
proc read_kit_lef {} {
    read_lef [file join $::kit_dir lef sg13g2_tech.lef]
    read_lef [file join $::kit_dir lef sg13g2_stdcell.lef]
    foreach master [list $::bank_master $::weight_master] {
        read_lef [file join $::sram_dir lef $master.lef]
    }
}

proc read_views {} {
    define_corners slow fast
    read_liberty -corner slow [file join $::kit_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]
    read_liberty -corner fast [file join $::kit_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib]
    foreach master [list $::bank_master $::weight_master] {
        read_liberty -corner slow [file join $::sram_dir lib ${master}_slow_1p08V_125C.lib]
        read_liberty -corner fast [file join $::sram_dir lib ${master}_fast_1p32V_m55C.lib]
    }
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

proc routing_settings {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# the tree is built, so port budgets count from the propagated clock
# arrivals; layer RC and extraction rules come from the kit
proc timing_setup {} {
    read_constraints
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_constraints
    set ::platform_dir $::kit_dir
    corner_rc
    set ::platform_dir $::installed_dir
    routing_settings
}

proc timing_line {label} {
    return [format "%s: setup %.3f ns (slow), %.3f ns (fast), hold %.3f ns (fast), %.3f ns (slow)" $label \
        [slack_ns slow max] [slack_ns fast max] [slack_ns fast min] [slack_ns slow min]]
}

proc pin_name {iterm} {
    return "[db_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# DEF wiring
#
# The wires of every net are compared as the DEF writes them. A net whose
# text is the same in both files has the same wires. For the others, each
# path is cut into items (a segment, a via, a patch rectangle), so that the
# same wires written in another order still compare equal, and the items
# that differ name the layers that changed.

# {regular {name text ...} special {name text ...}} of a DEF file
proc def_net_texts {file} {
    set channel [open $file]
    set regular {}
    set special {}
    set section ""
    set name ""
    set text ""
    while {[gets $channel line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^NETS \d+ ;} $line]} { set section regular }
            if {[regexp {^SPECIALNETS \d+ ;} $line]} { set section special }
            continue
        }
        if {[regexp {^END (SPECIAL)?NETS} $line]} {
            set section ""
            continue
        }
        if {$name eq ""} {
            if {![regexp {^\s*-\s+(\S+)(.*)$} $line -> name rest]} continue
            set text $rest
        } else {
            append text " " $line
        }
        if {[regexp {;\s*$} $line]} {
            dict set $section [string map {\\ {}} $name] [join [regexp -all -inline {\S+} $text] " "]
            set name ""
        }
    }
    close $channel
    return [dict create regular $regular special $special]
}

# Every via by name as {bottom top layers}, the layers being those of its
# boxes: both metals and the cut.
proc via_layers {} {
    if {[info exists ::via_layer_map]} { return $::via_layer_map }
    set map {}
    foreach via [concat [[ord::get_db_tech] getVias] [[ord::get_db_block] getVias]] {
        set layers [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
        dict set map [$via getName] [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $layers]
    }
    set ::via_layer_map $map
    return $map
}

# The paths of a regular net's DEF text, each {type layer taper elements},
# where an element is {P x y}, {P x y ext}, {V via} or {R dx1 dy1 dx2 dy2}.
proc def_paths {text} {
    set tokens [split $text " "]
    set count [llength $tokens]
    set paths {}
    set i 0
    # skip the connections and net options up to the routing
    while {$i < $count} {
        if {[lindex $tokens $i] eq "+" && [lindex $tokens [expr {$i + 1}]] in {ROUTED FIXED COVER NOSHIELD}} break
        incr i
    }
    set path {}
    set type ""
    set x ""
    set y ""
    while {$i < $count} {
        set token [lindex $tokens $i]
        if {$token eq "+" && [lindex $tokens [expr {$i + 1}]] in {ROUTED FIXED COVER NOSHIELD}} {
            set type [lindex $tokens [expr {$i + 1}]]
            set token NEW
            incr i
        }
        if {$token eq "NEW"} {
            if {$path ne ""} { lappend paths $path }
            incr i
            set layer [lindex $tokens $i]
            incr i
            set taper 0
            if {[lindex $tokens $i] eq "TAPER"} {
                set taper 1
                incr i
            }
            if {[lindex $tokens $i] in {TAPERRULE STYLE MASK}} {
                stop "DEF path option [lindex $tokens $i] is not handled"
            }
            set path [list $type $layer $taper {}]
            continue
        }
        if {$token eq ";" || $token eq "+"} break
        if {$token eq "("} {
            set values {}
            incr i
            while {[lindex $tokens $i] ne ")"} {
                lappend values [lindex $tokens $i]
                incr i
            }
            incr i
            lassign $values px py ext
            if {$px eq "*"} { set px $x }
            if {$py eq "*"} { set py $y }
            set x $px
            set y $py
            lset path 3 end+1 [concat P $x $y [expr {$ext eq "" ? {} : [list $ext]}]]
            continue
        }
        if {$token eq "RECT"} {
            lset path 3 end+1 [list R [lindex $tokens [expr {$i + 2}]] [lindex $tokens [expr {$i + 3}]] \
                [lindex $tokens [expr {$i + 4}]] [lindex $tokens [expr {$i + 5}]]]
            incr i 7
            continue
        }
        if {$token in {VIRTUAL MASK}} {
            stop "DEF path element $token is not handled"
        }
        lset path 3 end+1 [list V $token]
        incr i
    }
    if {$path ne ""} { lappend paths $path }
    return $paths
}

# The items of a net's wiring, as {kind layer ...}: S for a segment between
# two points (the lower point first), V for a via at a point, R for a patch.
# Each item carries the layers that it draws on.
proc def_items {text} {
    set vias [via_layers]
    set items {}
    foreach path [def_paths $text] {
        lassign $path type layer taper elements
        set last {}
        foreach element $elements {
            switch [lindex $element 0] {
                P {
                    set point [lrange $element 1 end]
                    if {$last ne ""} {
                        set ends [lsort [list $last $point]]
                        lappend items [list S $layer $type $taper {*}[lindex $ends 0] / {*}[lindex $ends 1]]
                    }
                    set last $point
                }
                V {
                    set via [lindex $element 1]
                    if {![dict exists $vias $via]} {
                        stop "DEF names via $via, which the database does not have"
                    }
                    lassign [dict get $vias $via] bottom top layers
                    lappend items [list V [join $layers /] $type $via {*}[lrange $last 0 1]]
                    set layer [expr {$layer eq $bottom ? $top : $bottom}]
                }
                R {
                    lappend items [list R $layer $type {*}[lrange $last 0 1] {*}[lrange $element 1 end]]
                }
            }
        }
    }
    return [lsort $items]
}

# Items of one side that the other lacks, each side's multiset counted.
proc item_difference {a b} {
    set counts {}
    foreach item $b { dict incr counts $item }
    set left {}
    foreach item $a {
        if {[dict exists $counts $item] && [dict get $counts $item] > 0} {
            dict incr counts $item -1
        } else {
            lappend left $item
        }
    }
    return $left
}

proc item_layers {item} {
    return [split [lindex $item 1] /]
}

# Special wiring is compared statement by statement.
proc special_items {text} {
    if {![regexp -indices {\+ (ROUTED|FIXED|COVER|SHIELD) } $text range]} { return {} }
    set wiring [string range $text [lindex $range 0] end]
    regsub { ;$} $wiring {} wiring
    regsub -all {\+ (ROUTED|FIXED|COVER|SHIELD) } $wiring "\n\\1 " wiring
    regsub -all { NEW } $wiring "\nNEW " wiring
    set items {}
    foreach statement [split $wiring "\n"] {
        set statement [string trim $statement]
        if {$statement ne ""} { lappend items $statement }
    }
    return [lsort $items]
}

proc special_layers {item} {
    set layers [list [lindex [split $item " "] 1]]
    set vias [via_layers]
    foreach token [split $item " "] {
        if {[dict exists $vias $token]} { lappend layers {*}[lindex [dict get $vias $token] 2] }
    }
    return [lsort -unique $layers]
}

# Nets whose wires differ between two DEF files, with the layers that
# changed, as {nets {name {layers}} layers {layer count}}.
proc compare_wiring {before after} {
    set nets {}
    set layers {}
    foreach section {regular special} {
        set old [dict get $before $section]
        set new [dict get $after $section]
        set names [lsort -unique [concat [dict keys $old] [dict keys $new]]]
        foreach name $names {
            set a [expr {[dict exists $old $name] ? [dict get $old $name] : ""}]
            set b [expr {[dict exists $new $name] ? [dict get $new $name] : ""}]
            if {$a eq $b} continue
            if {$section eq "regular"} {
                set items_a [def_items $a]
                set items_b [def_items $b]
            } else {
                set items_a [special_items $a]
                set items_b [special_items $b]
            }
            if {$items_a eq $items_b} continue
            set changed [concat [item_difference $items_a $items_b] [item_difference $items_b $items_a]]
            set net_layers {}
            foreach item $changed {
                set item_layers [expr {$section eq "regular" ? [item_layers $item] : [special_layers $item]}]
                foreach layer $item_layers {
                    dict set net_layers $layer 1
                }
            }
            dict set nets $name [list $section [lsort [dict keys $net_layers]] [llength $changed]]
            foreach layer [dict keys $net_layers] { dict incr layers $layer }
        }
    }
    return [dict create nets $nets layers $layers]
}

# wires from DEF text, written into the database of this session

proc encode_wire {net text} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set paths [def_paths $text]
    if {![llength $paths]} { return }
    set rule [$net getNonDefaultRule]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        lassign $path type layer_name taper elements
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            stop "DEF names layer $layer_name, which the technology does not have"
        }
        set layer_rule NULL
        if {$rule ne "NULL" && !$taper} { set layer_rule [$rule getLayerRule $layer] }
        if {$layer_rule ne "NULL" && $layer_rule ne ""} {
            $encoder newPath $layer $type $layer_rule
        } else {
            $encoder newPath $layer $type
        }
        foreach element $elements {
            switch [lindex $element 0] {
                P {
                    if {[llength $element] == 4} {
                        $encoder addPoint [lindex $element 1] [lindex $element 2] [lindex $element 3]
                    } else {
                        $encoder addPoint [lindex $element 1] [lindex $element 2]
                    }
                }
                V {
                    set via [$tech findVia [lindex $element 1]]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia [lindex $element 1]]
                        if {$via eq "NULL"} {
                            stop "DEF names via [lindex $element 1], which the database does not have"
                        }
                        $encoder addVia $via
                    }
                }
                R {
                    $encoder addRect {*}[lrange $element 1 end]
                }
            }
        }
    }
    $encoder end
}

# a net by its name without escapes, as db_name gives it
proc find_net {name} {
    if {![info exists ::net_names] || ![dict exists $::net_names $name]} {
        set ::net_names {}
        foreach net [[ord::get_db_block] getNets] { dict set ::net_names [db_name $net] $net }
    }
    if {![dict exists $::net_names $name]} {
        stop "no net $name in the layout"
    }
    return [dict get $::net_names $name]
}

# the layout's cells and connections, to prove that only pins moved

proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [db_name $inst] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc pin_snapshot {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            dict set pins [pin_name $iterm] [expr {$net eq "NULL" ? "-" : [db_name $net]}]
        }
    }
    return $pins
}

proc cell_changes {before after} {
    set changes {}
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            lappend changes "removed $name ([lindex $cell 0])"
        } elseif {[dict get $after $name] ne $cell} {
            lappend changes "changed $name: $cell -> [dict get $after $name]"
        }
    }
    dict for {name cell} $after {
        if {![dict exists $before $name]} { lappend changes "added $name ([lindex $cell 0])" }
    }
    return $changes
}

proc pin_changes {before after} {
    set changes {}
    dict for {name net} $after {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : "(none)"}]
        if {$old ne $net} { lappend changes "$name: $old -> $net" }
    }
    return $changes
}

# a net driven by a tie-low cell
proc low_tie {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    return [expr {$driver ne "NULL" && [string match *dbITerm* $driver] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}]
}

# worst setup slack through a pin, in ns, or "" if it has none
proc pin_setup_slack {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { return "" }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} { return "" }
    return $slack
}

# routing

proc routing_status {prefix} {
    set markers [detailed_route_num_drvs]
    set antennas [check_antennas -report_file [out_file ${prefix}_antennas.rpt]]
    set unrouted [expr {![design_is_routed]}]
    return [list $markers $antennas $unrouted]
}

# nets that break the antenna rule, from check_antennas' report
proc antenna_nets {report} {
    set nets {}
    if {![file exists $report]} { return $nets }
    set channel [open $report]
    set net ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[string match *VIOLATED* $line] && $net ne ""} { dict set nets [string map {\\ {}} $net] 1 }
    }
    close $channel
    return [dict keys $nets]
}


# scratch session: every routed net but the changed ones is made special,
# its wires turned into special wires of the same shapes, so that the router
# treats them as fixed and routes only the changed nets

# A special box of odd width and odd height cannot be read by the router
# (DRT-0102), so it is drawn as two overlapping boxes one unit narrower.
proc special_box {swire layer x0 y0 x1 y1} {
    if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
        odb::dbSBox_create $swire $layer $x0 $y0 [expr {$x1 - 1}] $y1 COREWIRE
        odb::dbSBox_create $swire $layer [expr {$x0 + 1}] $y0 $x1 $y1 COREWIRE
    } else {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE
    }
}

# Returns the number of nets held. The path iterator gives the segments and
# vias of a wire; the router's patches come from the DEF text.
proc hold_as_special {texts changed} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set held 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        set name [db_name $net]
        if {$wire eq "NULL" || [dict exists $changed $name]} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
                } else {
                    special_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
        if {[dict exists $texts regular $name]} {
            foreach item [def_items [dict get $texts regular $name]] {
                if {[lindex $item 0] ne "R"} continue
                lassign $item - layer - x y dx0 dy0 dx1 dy1
                special_box $swire [$tech findLayer $layer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        # a special net's guide stops the router (DRT-0218)
        $net clearGuides
        incr held
    }
    return $held
}

if {$step eq "special"} {
    set started [clock seconds]
    set channel [open [out_file 1_special_nets.txt]]
    set changed {}
    foreach name [split [string trim [read $channel]] "\n"] { dict set changed $name 1 }
    close $channel
    read_kit_lef
    read_def [out_file 1_special_in.def]
    read_guides [out_file 1_special_in.guide]
    routing_settings
    set held [hold_as_special [def_net_texts [out_file 1_special_in.def]] $changed]
    puts "special: $held nets held as special wiring, [dict size $changed] nets to route"
    detailed_route -output_drc [out_file 2_special_drc.rpt] {*}$route_arguments
    set markers [detailed_route_num_drvs]
    set antennas 0
    set unrouted {}
    set block [ord::get_db_block]
    set antenna_nets {}
    foreach name [dict keys $changed] {
        set net [find_net $name]
        if {[check_antennas -net [$net getName] -report_file [out_file 2_special_antennas.rpt]]} {
            lappend antenna_nets $name
            incr antennas [llength [antenna_nets [out_file 2_special_antennas.rpt]]]
        }
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
    }
    write_def [out_file 2_special.def]
    set channel [open [out_file 2_special_result.txt] w]
    puts $channel [list markers $markers antennas [llength $antenna_nets] antenna_nets $antenna_nets unrouted $unrouted held $held \
        minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]]
    close $channel
    puts "special: $markers DRC markers, $antennas antenna violations, [llength $unrouted] unrouted nets"
    exit 0
} elseif {$step ne ""} {
    stop "METAL_FIX_STEP must be empty or special, not '$step'"
}
if {$method ni {auto plain special}} {
    stop "METAL_FIX_METHOD must be auto, plain or special, not '$method'"
}
if {$force_diode && $method ne "special"} {
    stop "METAL_FIX_DIODE needs METAL_FIX_METHOD=special"
}

# the start

set started [clock seconds]
set report {}
proc note {line} {
    lappend ::report $line
    puts "metal fix: $line"
}

if {![file exists $start_db]} {
    stop "$start_db does not exist"
}
foreach name {0_start.def 1_congestion.rpt 1_special_in.def 1_special_in.guide 1_special_nets.txt
              2_plain.def 2_plain_drc.rpt 2_plain_antennas.rpt 2_special.def 2_special.log 2_special_drc.rpt
              2_special_antennas.rpt 2_special_result.txt 6_final.odb 6_final_checked.odb 6_final_failed.odb
              6_final.def 6_final.v 6_final.gds 6_final_antennas.rpt 6_gds.log metal_fix_report.txt} {
    file delete [out_file $name]
}
read_views
read_db $start_db
timing_setup
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
note "start: $start_db"
note "kit: $kit_dir"

# the start's wires, cells and pins
write_def [out_file 0_start.def]
set start_texts [def_net_texts [out_file 0_start.def]]
set start_cells [cell_snapshot]
set start_pins [pin_snapshot]
set spare_cells 0
set spare_held 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spare_cells
    if {[$inst isDoNotTouch]} { incr spare_held }
}
note "spare cells dont_touch in the start layout: $spare_held of $spare_cells"

proc changed_names {} {
    return [lmap net $::changed_nets {db_name $net}]
}

# An antenna violation on a changed net takes one of the diodes of the
# net's cluster (diode_clusters, or the fix's one cluster), lifted from its
# tie; the net and the tie are routed again.
proc diode_cluster {name} {
    if {[info exists ::diode_clusters] && [dict exists $::diode_clusters $name]} {
        return [dict get $::diode_clusters $name]
    }
    return $::cluster
}

proc cure_antennas {names} {
    set block [ord::get_db_block]
    set cured 0
    foreach name $names {
        set cluster [diode_cluster $name]
        set diode ""
        foreach candidate [list spare_${cluster}_diode_0 spare_${cluster}_diode_1] {
            # a fix with a list of its spares takes only the diodes on it
            if {[info exists ::used_cells] && $candidate ni $::used_cells} continue
            if {$candidate ni $::diodes_used} {
                set diode $candidate
                break
            }
        }
        if {$diode eq ""} {
            stop "antenna violation on $name, and no diode of cluster $cluster is free[expr {[info exists ::used_cells] ? " and on the list of used spares" : ""}]"
        }
        set inst [$block findInst $diode]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::spare_diode} {
            stop "cluster $cluster has no $::spare_diode $diode"
        }
        set low [[$inst findITerm A] getNet]
        if {![low_tie $low]} {
            stop "$diode is not on a tie-low net, so it is no free spare"
        }
        global_route -start_incremental
        set net [find_net $name]
        set held [lmap object [list $inst $low] {expr {[$object isDoNotTouch] ? $object : [continue]}}]
        foreach object $held { $object setDoNotTouch 0 }
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $net
        foreach object $held { $object setDoNotTouch 1 }
        lappend ::diodes_used $diode
        if {$low ni $::changed_nets} { lappend ::changed_nets $low }
        unroute [list $net $low]
        global_route -end_incremental
        check_guides
        note "antenna: $diode lifted from [db_name $low] onto $name"
        incr cured
    }
    return $cured
}

# The changed nets, without wires, routed in a scratch session started from
# this one's DEF and guides, in which every other routed net is held.
#
# Nets in ::released keep their wires but are not held, so that the router
# may move them where they block a pin of the fix.
proc route_special {} {
    unroute $::changed_nets
    set channel [open [out_file 1_special_nets.txt] w]
    puts $channel [join [concat [changed_names] $::released] "\n"]
    close $channel
    write_def [out_file 1_special_in.def]
    write_guides [out_file 1_special_in.guide]
    file delete [out_file 2_special.def] [out_file 2_special_result.txt]
    set log [out_file 2_special.log]
    if {[catch {exec env METAL_FIX_STEP=special METAL_FIX_DIR=$::out_dir KIT_DIR=$::kit_dir START_DB=$::start_db \
            openroad -no_init -threads $::threads -exit $::start_script >& $log} message]} {
        stop "the scratch routing session failed, see $log: $message"
    }
    set channel [open [out_file 2_special_result.txt]]
    set result [string trim [read $channel]]
    close $channel
    return $result
}

# held nets named in the router's markers, which block the changed nets
proc blocking_nets {report} {
    set nets {}
    if {![file exists $report]} { return $nets }
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            set name [string map {\\ {}} $name]
            if {$name in [changed_names] || $name in $::released} continue
            dict set nets $name 1
        }
    }
    close $channel
    return [dict keys $nets]
}
