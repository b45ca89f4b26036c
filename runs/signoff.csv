name,figure,value
cir_top-base,bench_dropped_beats,0
cir_top-base,bench_input_msps,499.25
cir_top-base,bench_report_cycles,468
cir_top-base,cell_area_um2,1.00405e+06
cir_top-base,core_area_um2,2.49319e+06
cir_top-base,die_area_um2,2.59009e+06
cir_top-base,excepted_endpoints,3996
cir_top-base,exceptions,23
cir_top-base,hold_slack_ns,0.126238
cir_top-base,max_delays_ns,12.299
cir_top-base,period_ns,7.299
cir_top-base,power_mw,34.1321
cir_top-base,setup_slack_ns,0.18416
cir_top-base,synth_cells,59034
cir_top-base,timed_endpoints,29836
cir_top-base,wire_length_um,4.45717e+06
