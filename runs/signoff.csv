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
pdm-metal,excepted_endpoints,1530
pdm-metal,exceptions,18
pdm-metal,hold_slack_ns,0.065614
pdm-metal,max_delays_ns,62.807
pdm-metal,period_ns,7.407
pdm-metal,power_mw,47.6487
pdm-metal,setup_slack_ns,0.353851
pdm-metal,synth_cells,42915
pdm-metal,timed_endpoints,15122
pdm-metal,wire_length_um,1.79357e+06
pdm150,bench_latency_cycles,21
pdm150,bench_sweep_cycles,512
pdm150,cell_area_um2,605102
pdm150,core_area_um2,1.68267e+06
pdm150,die_area_um2,1.74086e+06
pdm150,excepted_endpoints,1490
pdm150,exceptions,18
pdm150,hold_slack_ns,0.055617
pdm150,max_delays_ns,61.332
pdm150,period_ns,6.666
pdm150,power_mw,53.4757
pdm150,setup_slack_ns,0.299767
pdm150,synth_cells,43128
pdm150,timed_endpoints,15891
pdm150,wire_length_um,1.74128e+06
pdm150sp,bench_latency_cycles,21
pdm150sp,bench_sweep_cycles,512
pdm150sp,cell_area_um2,594697
pdm150sp,core_area_um2,1.28874e+06
pdm150sp,die_area_um2,1.33954e+06
pdm150sp,excepted_endpoints,1497
pdm150sp,exceptions,18
pdm150sp,hold_slack_ns,0.053231
pdm150sp,max_delays_ns,61.332
pdm150sp,period_ns,6.666
pdm150sp,power_mw,57.4797
pdm150sp,setup_slack_ns,0.42313
pdm150sp,synth_cells,43424
pdm150sp,timed_endpoints,15633
pdm150sp,wire_length_um,1.57783e+06
