name,figure,value
vihren_fa,bench_payload_gbps,401.562
vihren_fa,cell_area_um2,11141.7
vihren_fa,core_area_um2,61599.9
vihren_fa,die_area_um2,62743
vihren_fa,excepted_endpoints,512
vihren_fa,exceptions,9
vihren_fa,hold_slack_ns,0.004322
vihren_fa,max_delays_ns,1
vihren_fa,period_ns,1
vihren_fa,power_mw,163.357
vihren_fa,setup_slack_ns,0.03492
vihren_fa,synth_cells,66884
vihren_fa,timed_endpoints,51264
vihren_fa,wire_length_um,874028
