name,figure,value
freeport_azr,bench_samples_per_kcycle,1000
freeport_azr,cell_area_um2,719642
freeport_azr,core_area_um2,2.56575e+06
freeport_azr,die_area_um2,2.63706e+06
freeport_azr,die_aspect_ratio,1.48954
freeport_azr,excepted_endpoints,1618
freeport_azr,exceptions,18
freeport_azr,hold_slack_ns,0.037769
freeport_azr,max_delays_ns,8.51
freeport_azr,period_ns,8.51
freeport_azr,power_mw,45.7595
freeport_azr,setup_slack_ns,0.438063
freeport_azr,synth_cells,40155
freeport_azr,timed_endpoints,22613
freeport_azr,wire_length_um,2.78452e+06
freeport_azr_eco,bench_samples_per_kcycle,1000
freeport_azr_eco,cell_area_um2,735220
freeport_azr_eco,core_area_um2,2.56575e+06
freeport_azr_eco,die_area_um2,2.63706e+06
freeport_azr_eco,die_aspect_ratio,1.48954
freeport_azr_eco,excepted_endpoints,1618
freeport_azr_eco,exceptions,18
freeport_azr_eco,hold_slack_ns,0.060033
freeport_azr_eco,max_delays_ns,8.51
freeport_azr_eco,period_ns,8.51
freeport_azr_eco,power_mw,46.8832
freeport_azr_eco,setup_slack_ns,0.11704
freeport_azr_eco,synth_cells,40155
freeport_azr_eco,timed_endpoints,22613
freeport_azr_eco,wire_length_um,2.79131e+06
freeport_azr_fast,bench_samples_per_kcycle,1000
freeport_azr_fast,cell_area_um2,738274
freeport_azr_fast,core_area_um2,2.56575e+06
freeport_azr_fast,die_area_um2,2.63706e+06
freeport_azr_fast,die_aspect_ratio,1.48954
freeport_azr_fast,excepted_endpoints,1618
freeport_azr_fast,exceptions,18
freeport_azr_fast,hold_slack_ns,0.047513
freeport_azr_fast,max_delays_ns,7.69
freeport_azr_fast,period_ns,7.69
freeport_azr_fast,power_mw,51.7729
freeport_azr_fast,setup_slack_ns,0.149465
freeport_azr_fast,synth_cells,39954
freeport_azr_fast,timed_endpoints,22613
freeport_azr_fast,wire_length_um,2.77972e+06
freeport_azr_metal_eco,bench_samples_per_kcycle,1000
freeport_azr_metal_eco,cell_area_um2,735220
freeport_azr_metal_eco,core_area_um2,2.56575e+06
freeport_azr_metal_eco,die_area_um2,2.63706e+06
freeport_azr_metal_eco,die_aspect_ratio,1.48954
freeport_azr_metal_eco,excepted_endpoints,1622
freeport_azr_metal_eco,exceptions,18
freeport_azr_metal_eco,hold_slack_ns,0.059994
freeport_azr_metal_eco,max_delays_ns,8.51
freeport_azr_metal_eco,period_ns,8.51
freeport_azr_metal_eco,power_mw,47.054
freeport_azr_metal_eco,setup_slack_ns,0.104015
freeport_azr_metal_eco,synth_cells,40016
freeport_azr_metal_eco,timed_endpoints,22622
freeport_azr_metal_eco,wire_length_um,2.79705e+06
freeport_azr_metal_fast,bench_samples_per_kcycle,1000
freeport_azr_metal_fast,cell_area_um2,738274
freeport_azr_metal_fast,core_area_um2,2.56575e+06
freeport_azr_metal_fast,die_area_um2,2.63706e+06
freeport_azr_metal_fast,die_aspect_ratio,1.48954
freeport_azr_metal_fast,excepted_endpoints,1622
freeport_azr_metal_fast,exceptions,18
freeport_azr_metal_fast,hold_slack_ns,0.047497
freeport_azr_metal_fast,max_delays_ns,7.69
freeport_azr_metal_fast,period_ns,7.69
freeport_azr_metal_fast,power_mw,51.9777
freeport_azr_metal_fast,setup_slack_ns,0.149519
freeport_azr_metal_fast,synth_cells,40016
freeport_azr_metal_fast,timed_endpoints,22622
freeport_azr_metal_fast,wire_length_um,2.78577e+06
freeport_azr_revb,bench_samples_per_kcycle,1000
freeport_azr_revb,cell_area_um2,737022
freeport_azr_revb,core_area_um2,2.56575e+06
freeport_azr_revb,die_area_um2,2.63706e+06
freeport_azr_revb,die_aspect_ratio,1.48954
freeport_azr_revb,excepted_endpoints,1622
freeport_azr_revb,exceptions,18
freeport_azr_revb,hold_slack_ns,0.060001
freeport_azr_revb,max_delays_ns,8.51
freeport_azr_revb,period_ns,8.51
freeport_azr_revb,power_mw,47.1415
freeport_azr_revb,setup_slack_ns,0.103983
freeport_azr_revb,synth_cells,40192
freeport_azr_revb,timed_endpoints,22638
freeport_azr_revb,wire_length_um,2.80369e+06
freeport_azr_revb_fast,bench_samples_per_kcycle,1000
freeport_azr_revb_fast,cell_area_um2,740068
freeport_azr_revb_fast,core_area_um2,2.56575e+06
freeport_azr_revb_fast,die_area_um2,2.63706e+06
freeport_azr_revb_fast,die_aspect_ratio,1.48954
freeport_azr_revb_fast,excepted_endpoints,1622
freeport_azr_revb_fast,exceptions,18
freeport_azr_revb_fast,hold_slack_ns,0.047496
freeport_azr_revb_fast,max_delays_ns,7.69
freeport_azr_revb_fast,period_ns,7.69
freeport_azr_revb_fast,power_mw,52.0848
freeport_azr_revb_fast,setup_slack_ns,0.149581
freeport_azr_revb_fast,synth_cells,40192
freeport_azr_revb_fast,timed_endpoints,22638
freeport_azr_revb_fast,wire_length_um,2.7951e+06
freeport_azr_wide,bench_samples_per_kcycle,1000
freeport_azr_wide,cell_area_um2,744033
freeport_azr_wide,core_area_um2,3.49796e+06
freeport_azr_wide,die_area_um2,3.58115e+06
freeport_azr_wide,die_aspect_ratio,1.49098
freeport_azr_wide,excepted_endpoints,1654
freeport_azr_wide,exceptions,18
freeport_azr_wide,hold_slack_ns,0.072552
freeport_azr_wide,max_delays_ns,8.51
freeport_azr_wide,period_ns,8.51
freeport_azr_wide,power_mw,54.2461
freeport_azr_wide,setup_slack_ns,0.206125
freeport_azr_wide,synth_cells,40026
freeport_azr_wide,timed_endpoints,22852
freeport_azr_wide,wire_length_um,2.97153e+06
