name,figure,value
demod,bench_symbols_per_clock,1
demod,cell_area_um2,13619.5
demod,core_area_um2,27006.8
demod,die_area_um2,27736
demod,excepted_endpoints,256
demod,exceptions,15
demod,hold_slack_ns,0.005556
demod,max_delays_ns,1.514
demod,period_ns,0.714
demod,power_mw,170.617
demod,setup_slack_ns,0.012777
demod,synth_cells,81290
demod,timed_endpoints,54078
demod,wire_length_um,490234
