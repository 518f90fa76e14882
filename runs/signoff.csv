name,figure,value
pdm,bench_latency_cycles,21
pdm,bench_sweep_cycles,512
pdm,cell_area_um2,605017
pdm,core_area_um2,1.65854e+06
pdm,die_area_um2,1.71652e+06
pdm,excepted_endpoints,1324
pdm,exceptions,18
pdm,hold_slack_ns,-2.95098
pdm,max_delays_ns,62.807
pdm,period_ns,7.407
pdm,power_mw,57.9548
pdm,setup_slack_ns,-1.26008
pdm,synth_cells,42793
pdm,timed_endpoints,14421
pdm,wire_length_um,1.89672e+06
