source [file join [file dirname [info script]] func.sdc]

# the flow times functional and shift paths together: scan_en is left free so
# that its net is buffered and shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# scan_en is static in both sign-off modes and switches only at the shift
# rate, so its tree is bounded by the shift period less the port's quarter
set_max_delay 30.0 -from [get_ports scan_en]
