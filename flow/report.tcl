proc report_stage {stage} {
    set folder [file join $::build_dir reports]
    file mkdir $folder
    set report [file join $folder $stage.rpt]

    estimate_parasitics -placement
    set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
    set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
    set hold_wns [sta::worst_slack_scene [sta::find_scene fast] min]
    set summary [format "%s: setup wns %.3f ns, tns %.2f ns (slow); hold wns %.3f ns (fast)" \
        $stage [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
    puts $summary

    set channel [open $report w]
    puts $channel $summary
    close $channel
    report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -scenes fast -path_delay min -group_path_count 3 -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report

    save_image -width 1600 [file join $folder $stage.png]
}
