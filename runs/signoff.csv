name,figure,value
cir_top-base,bench_dropped_beats,0
cir_top-base,bench_input_msps,499.25
cir_top-base,bench_report_cycles,468
cir_top-base,cell_area_um2,1.01402e+06
cir_top-base,core_area_um2,2.49319e+06
cir_top-base,die_area_um2,2.59009e+06
cir_top-base,excepted_endpoints,38480
cir_top-base,exceptions,23
cir_top-base,hold_slack_ns,0.045522
cir_top-base,max_delays_ns,51.099
cir_top-base,period_ns,7.299
cir_top-base,power_mw,20.0653
cir_top-base,setup_slack_ns,0.093412
cir_top-base,synth_cells,55969
cir_top-base,timed_endpoints,36264
cir_top-base,wire_length_um,4.53834e+06
cir_top-eco1,bench_dropped_beats,0
cir_top-eco1,bench_input_msps,499.25
cir_top-eco1,bench_report_cycles,464
cir_top-eco1,cell_area_um2,1.01402e+06
cir_top-eco1,core_area_um2,2.49319e+06
cir_top-eco1,die_area_um2,2.59009e+06
cir_top-eco1,eco_cells,0
cir_top-eco1,excepted_endpoints,38480
cir_top-eco1,exceptions,23
cir_top-eco1,hold_slack_ns,0.045522
cir_top-eco1,max_delays_ns,51.099
cir_top-eco1,period_ns,7.299
cir_top-eco1,power_mw,20.0388
cir_top-eco1,setup_slack_ns,0.093412
cir_top-eco1,synth_cells,55302
cir_top-eco1,timed_endpoints,36264
cir_top-eco1,wire_length_um,4.546e+06
cir_top-eco2,bench_dropped_beats,0
cir_top-eco2,bench_input_msps,499.25
cir_top-eco2,bench_report_cycles,468
cir_top-eco2,cell_area_um2,1.01458e+06
cir_top-eco2,core_area_um2,2.49319e+06
cir_top-eco2,die_area_um2,2.59009e+06
cir_top-eco2,eco_cells,60
cir_top-eco2,excepted_endpoints,38484
cir_top-eco2,exceptions,23
cir_top-eco2,hold_slack_ns,0.045529
cir_top-eco2,max_delays_ns,51.099
cir_top-eco2,period_ns,7.299
cir_top-eco2,power_mw,20.0767
cir_top-eco2,setup_slack_ns,0.09364
cir_top-eco2,synth_cells,56059
cir_top-eco2,timed_endpoints,36279
cir_top-eco2,wire_length_um,4.55213e+06
