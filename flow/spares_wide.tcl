# spare field of the wide derivative
# The banks stand in a north row (R0) and a south row (MX) with their pins
# facing the band. The rows that belong to the capture and input registers
# are the two pin strips, from each row's keep-out to the weight SRAMs'
# keep-outs, and as deep under the west banks as under the east ones. The
# AHB corner and the east strip below it down to W0 take the part of the
# north band, so their spare registers are on clk_fab.

# The grid keeps the released pitch. Its origin puts three columns of
# clusters across each weight SRAM's pin edge and a row of the datapath
# stride just beyond each pin keep-out. From the released origin the nearest
# rows in use fell 115 to 120 um beyond the weight SRAMs' capture registers,
# out of reach. The AHB corner holds the fabric's registers in a small area,
# so it and the south band take every second row.
set spare_origin_x 85.0
set spare_origin_y 82.0
set spare_strides {datapath {2 4} band {2 2} column {1 4}}

proc spare_floorplan {} {
    set block [ord::get_db_block]
    set north {}
    set south {}
    set weights {}
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [spare_box_um [$inst getBBox]]
        if {[string match g_bank* [$inst getName]]} {
            if {[$inst getOrient] eq "R0"} { lappend north $box } else { lappend south $box }
        } elseif {[string match u_weights* [$inst getName]]} {
            dict set weights [$inst getOrient] $box
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lappend pins [spare_box_um [$iterm getBBox]]
        }
    }
    if {[llength $north] != 4 || [llength $south] != 4 || [lsort [dict keys $weights]] ne {MX R0}} {
        stop "spare field: found [llength $north] banks upright, [llength $south] flipped and weight macros [dict keys $weights]"
    }
    set halo $::macro_halo
    set west [expr {[tcl::mathfunc::min {*}[lmap box [concat $north $south] {lindex $box 0}]] - $halo}]
    set east [expr {[tcl::mathfunc::max {*}[lmap box [concat $north $south] {lindex $box 2}]] + $halo}]
    set north_edge [tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]]
    set south_edge [tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]]
    set w0 [dict get $weights R0]
    set depth [expr {$north_edge - [lindex $w0 3] - $halo}]
    set strips [list \
        [list $west [expr {$north_edge - $depth}] $east $north_edge] \
        [list $west $south_edge $east [expr {$south_edge + $depth}]]]
    set blockages [lmap blockage [$block getBlockages] {spare_box_um [$blockage getBBox]}]
    return [dict create core [spare_box_um [$block getCoreArea]] strips $strips blockages $blockages pins $pins \
        ahb_west $east ahb_south [lindex $w0 3] \
        south_band [expr {[tcl::mathfunc::min {*}[lmap box $south {lindex $box 1}]] - $halo}]]
}

proc spare_region {floorplan x y} {
    if {$x >= [dict get $floorplan ahb_west] && $y >= [dict get $floorplan ahb_south]} { return north }
    if {$y < [dict get $floorplan south_band]} { return south }
    return datapath
}

proc spare_legal {floorplan box} {
    lassign [dict get $floorplan core] cx0 cy0 cx1 cy1
    lassign $box x0 y0 x1 y1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} { return 0 }
    foreach held [concat [dict get $floorplan strips] [dict get $floorplan blockages]] {
        if {[spare_overlaps $box $held]} { return 0 }
    }
    foreach pin [dict get $floorplan pins] {
        if {[spare_box_distance $box $pin] < $::spare_pin_keepout} { return 0 }
    }
    return 1
}
