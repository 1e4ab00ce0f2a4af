name,figure,value
freeport_azr,bench_samples_per_kcycle,1000
freeport_azr,cell_area_um2,742599
freeport_azr,core_area_um2,2.56575e+06
freeport_azr,die_area_um2,2.63706e+06
freeport_azr,excepted_endpoints,1618
freeport_azr,exceptions,16
freeport_azr,hold_slack_ns,0.081328
freeport_azr,max_delays_ns,8.51
freeport_azr,period_ns,8.51
freeport_azr,power_mw,53.9662
freeport_azr,setup_slack_ns,0.198834
freeport_azr,synth_cells,40162
freeport_azr,timed_endpoints,22639
freeport_azr,wire_length_um,2.70257e+06
