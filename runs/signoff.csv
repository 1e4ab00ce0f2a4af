name,figure,value
freeport_azr,bench_samples_per_kcycle,1000
freeport_azr,cell_area_um2,720455
freeport_azr,core_area_um2,2.56575e+06
freeport_azr,die_area_um2,2.63706e+06
freeport_azr,die_aspect_ratio,1.48954
freeport_azr,excepted_endpoints,1618
freeport_azr,exceptions,18
freeport_azr,hold_slack_ns,0.055305
freeport_azr,max_delays_ns,8.51
freeport_azr,period_ns,8.51
freeport_azr,power_mw,46.4959
freeport_azr,setup_slack_ns,0.508094
freeport_azr,synth_cells,40062
freeport_azr,timed_endpoints,22617
freeport_azr,wire_length_um,2.76886e+06
freeport_azr_eco,bench_samples_per_kcycle,1000
freeport_azr_eco,cell_area_um2,736891
freeport_azr_eco,core_area_um2,2.56575e+06
freeport_azr_eco,die_area_um2,2.63706e+06
freeport_azr_eco,die_aspect_ratio,1.48954
freeport_azr_eco,excepted_endpoints,1618
freeport_azr_eco,exceptions,18
freeport_azr_eco,hold_slack_ns,0.080288
freeport_azr_eco,max_delays_ns,8.51
freeport_azr_eco,period_ns,8.51
freeport_azr_eco,power_mw,47.6246
freeport_azr_eco,setup_slack_ns,0.458595
freeport_azr_eco,synth_cells,40062
freeport_azr_eco,timed_endpoints,22617
freeport_azr_eco,wire_length_um,2.77749e+06
freeport_azr_fast,bench_samples_per_kcycle,1000
freeport_azr_fast,cell_area_um2,739089
freeport_azr_fast,core_area_um2,2.56575e+06
freeport_azr_fast,die_area_um2,2.63706e+06
freeport_azr_fast,die_aspect_ratio,1.48954
freeport_azr_fast,excepted_endpoints,1618
freeport_azr_fast,exceptions,18
freeport_azr_fast,hold_slack_ns,0.06602
freeport_azr_fast,max_delays_ns,7.69
freeport_azr_fast,period_ns,7.69
freeport_azr_fast,power_mw,52.4632
freeport_azr_fast,setup_slack_ns,0.14161
freeport_azr_fast,synth_cells,39887
freeport_azr_fast,timed_endpoints,22617
freeport_azr_fast,wire_length_um,2.7792e+06
freeport_azr_metal_eco,bench_samples_per_kcycle,1000
freeport_azr_metal_eco,cell_area_um2,736891
freeport_azr_metal_eco,core_area_um2,2.56575e+06
freeport_azr_metal_eco,die_area_um2,2.63706e+06
freeport_azr_metal_eco,die_aspect_ratio,1.48954
freeport_azr_metal_eco,excepted_endpoints,1622
freeport_azr_metal_eco,exceptions,18
freeport_azr_metal_eco,hold_slack_ns,0.080278
freeport_azr_metal_eco,max_delays_ns,8.51
freeport_azr_metal_eco,period_ns,8.51
freeport_azr_metal_eco,power_mw,47.7984
freeport_azr_metal_eco,setup_slack_ns,0.458731
freeport_azr_metal_eco,synth_cells,40135
freeport_azr_metal_eco,timed_endpoints,22626
freeport_azr_metal_eco,wire_length_um,2.78345e+06
freeport_azr_metal_fast,bench_samples_per_kcycle,1000
freeport_azr_metal_fast,cell_area_um2,739089
freeport_azr_metal_fast,core_area_um2,2.56575e+06
freeport_azr_metal_fast,die_area_um2,2.63706e+06
freeport_azr_metal_fast,die_aspect_ratio,1.48954
freeport_azr_metal_fast,excepted_endpoints,1622
freeport_azr_metal_fast,exceptions,18
freeport_azr_metal_fast,hold_slack_ns,0.066061
freeport_azr_metal_fast,max_delays_ns,7.69
freeport_azr_metal_fast,period_ns,7.69
freeport_azr_metal_fast,power_mw,52.662
freeport_azr_metal_fast,setup_slack_ns,0.14161
freeport_azr_metal_fast,synth_cells,40135
freeport_azr_metal_fast,timed_endpoints,22626
freeport_azr_metal_fast,wire_length_um,2.78514e+06
freeport_azr_revb,bench_samples_per_kcycle,1000
freeport_azr_revb,cell_area_um2,738686
freeport_azr_revb,core_area_um2,2.56575e+06
freeport_azr_revb,die_area_um2,2.63706e+06
freeport_azr_revb,die_aspect_ratio,1.48954
freeport_azr_revb,excepted_endpoints,1622
freeport_azr_revb,exceptions,18
freeport_azr_revb,hold_slack_ns,0.080282
freeport_azr_revb,max_delays_ns,8.51
freeport_azr_revb,period_ns,8.51
freeport_azr_revb,power_mw,47.8864
freeport_azr_revb,setup_slack_ns,0.453869
freeport_azr_revb,synth_cells,40090
freeport_azr_revb,timed_endpoints,22642
freeport_azr_revb,wire_length_um,2.79098e+06
freeport_azr_revb_fast,bench_samples_per_kcycle,1000
freeport_azr_revb_fast,cell_area_um2,740883
freeport_azr_revb_fast,core_area_um2,2.56575e+06
freeport_azr_revb_fast,die_area_um2,2.63706e+06
freeport_azr_revb_fast,die_aspect_ratio,1.48954
freeport_azr_revb_fast,excepted_endpoints,1622
freeport_azr_revb_fast,exceptions,18
freeport_azr_revb_fast,hold_slack_ns,0.066227
freeport_azr_revb_fast,max_delays_ns,7.69
freeport_azr_revb_fast,period_ns,7.69
freeport_azr_revb_fast,power_mw,52.7675
freeport_azr_revb_fast,setup_slack_ns,0.14161
freeport_azr_revb_fast,synth_cells,40090
freeport_azr_revb_fast,timed_endpoints,22642
freeport_azr_revb_fast,wire_length_um,2.79431e+06
freeport_azr_wide,bench_samples_per_kcycle,1000
freeport_azr_wide,cell_area_um2,742126
freeport_azr_wide,core_area_um2,3.49796e+06
freeport_azr_wide,die_area_um2,3.58115e+06
freeport_azr_wide,die_aspect_ratio,1.49098
freeport_azr_wide,excepted_endpoints,1654
freeport_azr_wide,exceptions,18
freeport_azr_wide,hold_slack_ns,0.068142
freeport_azr_wide,max_delays_ns,8.51
freeport_azr_wide,period_ns,8.51
freeport_azr_wide,power_mw,54.0649
freeport_azr_wide,setup_slack_ns,0.294425
freeport_azr_wide,synth_cells,40086
freeport_azr_wide,timed_endpoints,22830
freeport_azr_wide,wire_length_um,2.93684e+06
