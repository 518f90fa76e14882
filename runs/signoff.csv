name,figure,value
pdm,bench_latency_cycles,21
pdm,bench_sweep_cycles,512
pdm,cell_area_um2,627730
pdm,core_area_um2,1.68267e+06
pdm,die_area_um2,1.74086e+06
pdm,excepted_endpoints,1396
pdm,exceptions,18
pdm,hold_slack_ns,0.028674
pdm,max_delays_ns,62.807
pdm,period_ns,7.407
pdm,power_mw,62.7378
pdm,setup_slack_ns,0.246063
pdm,synth_cells,43612
pdm,timed_endpoints,14643
pdm,wire_length_um,1.79944e+06
