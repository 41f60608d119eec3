name,figure,value
demod,bench_symbols_per_clock,1
demod,cell_area_um2,14128.7
demod,core_area_um2,27006.8
demod,die_area_um2,27736
demod,excepted_endpoints,256
demod,exceptions,15
demod,hold_slack_ns,0.007236
demod,max_delays_ns,1.514
demod,period_ns,0.714
demod,power_mw,121.493
demod,setup_slack_ns,0.060917
demod,synth_cells,88055
demod,timed_endpoints,56546
demod,wire_length_um,483157
demod_eco,bench_symbols_per_clock,1
demod_eco,cell_area_um2,13731.6
demod_eco,core_area_um2,27006.8
demod_eco,die_area_um2,27736
demod_eco,excepted_endpoints,256
demod_eco,exceptions,15
demod_eco,hold_slack_ns,0.005347
demod_eco,max_delays_ns,1.514
demod_eco,period_ns,0.714
demod_eco,power_mw,170.672
demod_eco,setup_slack_ns,0.012734
demod_eco,synth_cells,81638
demod_eco,timed_endpoints,54146
demod_eco,wire_length_um,495047
demod_fast,bench_symbols_per_clock,1
demod_fast,cell_area_um2,14128.7
demod_fast,core_area_um2,27006.8
demod_fast,die_area_um2,27736
demod_fast,excepted_endpoints,256
demod_fast,exceptions,15
demod_fast,hold_slack_ns,0.007236
demod_fast,max_delays_ns,1.466
demod_fast,period_ns,0.666
demod_fast,power_mw,126.476
demod_fast,setup_slack_ns,0.012917
demod_fast,synth_cells,88055
demod_fast,timed_endpoints,56546
demod_fast,wire_length_um,483157
demod_metal,bench_symbols_per_clock,1
demod_metal,cell_area_um2,13392.2
demod_metal,core_area_um2,27006.8
demod_metal,die_area_um2,27736
demod_metal,excepted_endpoints,256
demod_metal,exceptions,15
demod_metal,hold_slack_ns,0.006939
demod_metal,max_delays_ns,1.514
demod_metal,period_ns,0.714
demod_metal,power_mw,121.558
demod_metal,setup_slack_ns,0.013368
demod_metal,synth_cells,81041
demod_metal,timed_endpoints,54178
demod_metal,wire_length_um,470273
