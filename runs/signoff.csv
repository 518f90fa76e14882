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
pdm-metal,bench_latency_cycles,21
pdm-metal,bench_sweep_cycles,512
pdm-metal,cell_area_um2,599006
pdm-metal,core_area_um2,1.68267e+06
pdm-metal,die_area_um2,1.74086e+06
pdm-metal,excepted_endpoints,1528
pdm-metal,exceptions,18
pdm-metal,hold_slack_ns,0.065705
pdm-metal,max_delays_ns,62.807
pdm-metal,period_ns,7.407
pdm-metal,power_mw,47.6522
pdm-metal,setup_slack_ns,0.353851
pdm-metal,synth_cells,43382
pdm-metal,timed_endpoints,15118
pdm-metal,wire_length_um,1.79339e+06
pdm150,bench_latency_cycles,21
pdm150,bench_sweep_cycles,512
pdm150,cell_area_um2,603150
pdm150,core_area_um2,1.68267e+06
pdm150,die_area_um2,1.74086e+06
pdm150,excepted_endpoints,1506
pdm150,exceptions,18
pdm150,hold_slack_ns,0.062519
pdm150,max_delays_ns,61.332
pdm150,period_ns,6.666
pdm150,power_mw,53.3554
pdm150,setup_slack_ns,0.336551
pdm150,synth_cells,42955
pdm150,timed_endpoints,15832
pdm150,wire_length_um,1.74541e+06
