name,figure,value
puffin_tof,bench_seed_latency_cycles,24
puffin_tof,bench_seed_rate_pct,100
puffin_tof,bench_steady_from_ns,114595
puffin_tof,bench_steady_to_ns,148530
puffin_tof,cell_area_um2,1.01515e+06
puffin_tof,core_area_um2,6.44447e+06
puffin_tof,die_area_um2,6.8694e+06
puffin_tof,excepted_endpoints,6896
puffin_tof,exceptions,16
puffin_tof,hold_slack_ns,0.046328
puffin_tof,max_delays_ns,12.475
puffin_tof,period_ns,12.475
puffin_tof,power_mw,192.205
puffin_tof,setup_slack_ns,0.184363
puffin_tof,synth_cells,75442
puffin_tof,timed_endpoints,78494
puffin_tof,wire_length_um,5.48143e+06
