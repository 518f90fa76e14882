name,figure,value
pdm,bench_latency_cycles,21
pdm,bench_sweep_cycles,512
pdm,cell_area_um2,599006
pdm,core_area_um2,1.68267e+06
pdm,die_area_um2,1.74086e+06
pdm,excepted_endpoints,1528
pdm,exceptions,18
pdm,hold_slack_ns,0.065606
pdm,max_delays_ns,62.807
pdm,period_ns,7.407
pdm,power_mw,47.6513
pdm,setup_slack_ns,0.353852
pdm,synth_cells,43678
pdm,timed_endpoints,15118
pdm,wire_length_um,1.79155e+06
