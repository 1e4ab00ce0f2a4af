source [file join [file dirname [info script]] setup.tcl]

open_stage 2_2_pins.odb
set block [ord::get_db_block]

# scan flops
# scan_replace crashes on IHP on a flop whose supply pins are connected, so
# they are released first and connected again after it. chains are stitched
# later, only the scan enables are tied here
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            $iterm disconnect
        }
    }
}
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
global_connect

set scan_enable [$block findNet scan_en]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
        [$inst findITerm SCE] connect $scan_enable
    } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
}
puts "scan flops: $scan_flops"
if {[llength $plain_flops]} {
    stop "registers without a scan twin: [lrange $plain_flops 0 9]"
}
if {$scan_flops == 0} {
    stop "no scan flops"
}

check_macros
check_supplies
check_constraints
save_stage 2_3_scan.odb
