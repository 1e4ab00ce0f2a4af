name,figure,value
freeport_azr,bench_samples_per_kcycle,1000
freeport_azr,cell_area_um2,701322
freeport_azr,core_area_um2,2.56575e+06
freeport_azr,die_area_um2,2.63706e+06
freeport_azr,die_aspect_ratio,1.48954
freeport_azr,excepted_endpoints,1618
freeport_azr,exceptions,16
freeport_azr,hold_slack_ns,0.044725
freeport_azr,max_delays_ns,8.51
freeport_azr,period_ns,8.51
freeport_azr,power_mw,46.5549
freeport_azr,setup_slack_ns,0.054558
freeport_azr,synth_cells,40155
freeport_azr,timed_endpoints,22495
freeport_azr,wire_length_um,2.75219e+06
freeport_azr_eco,bench_samples_per_kcycle,1000
freeport_azr_eco,cell_area_um2,717354
freeport_azr_eco,core_area_um2,2.56575e+06
freeport_azr_eco,die_area_um2,2.63706e+06
freeport_azr_eco,die_aspect_ratio,1.48954
freeport_azr_eco,excepted_endpoints,1618
freeport_azr_eco,exceptions,16
freeport_azr_eco,hold_slack_ns,0.00118
freeport_azr_eco,max_delays_ns,8.51
freeport_azr_eco,period_ns,8.51
freeport_azr_eco,power_mw,47.7256
freeport_azr_eco,setup_slack_ns,0.621268
freeport_azr_eco,synth_cells,40155
freeport_azr_eco,timed_endpoints,22495
freeport_azr_eco,wire_length_um,2.7597e+06
freeport_azr_fast,bench_samples_per_kcycle,1000
freeport_azr_fast,cell_area_um2,717653
freeport_azr_fast,core_area_um2,2.56575e+06
freeport_azr_fast,die_area_um2,2.63706e+06
freeport_azr_fast,die_aspect_ratio,1.48954
freeport_azr_fast,excepted_endpoints,1618
freeport_azr_fast,exceptions,16
freeport_azr_fast,hold_slack_ns,0.057831
freeport_azr_fast,max_delays_ns,7.69
freeport_azr_fast,period_ns,7.69
freeport_azr_fast,power_mw,51.5018
freeport_azr_fast,setup_slack_ns,0.15191
freeport_azr_fast,synth_cells,39954
freeport_azr_fast,timed_endpoints,22495
freeport_azr_fast,wire_length_um,2.7233e+06
