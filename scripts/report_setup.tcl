set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $project_dir build freeport_azr]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# the wide derivative's layout, reports and history macro
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[setting LEVEL freeport_azr] eq "freeport_azr_wide"} {
    set level freeport_azr_wide
    set build_dir [file join $project_dir build $level]
    set bank_master RM_IHPSG13_1P_1024x32_c2_bm_bist
}

source [file join $project_dir flow backend.tcl]

# A layout of the restricted kit (the ECO, the speed grade) is timed with
# that kit, whose folder has the layout of the platform's for Liberty, layer
# RC and extraction rules.
set platform_dir [setting KIT_DIR $platform_dir]
