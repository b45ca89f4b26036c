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
cir_top-eco1,bench_dropped_beats,0
cir_top-eco1,bench_input_msps,499.25
cir_top-eco1,bench_report_cycles,464
cir_top-eco1,cell_area_um2,1.00459e+06
cir_top-eco1,core_area_um2,2.49319e+06
cir_top-eco1,die_area_um2,2.59009e+06
cir_top-eco1,eco_cells,64
cir_top-eco1,excepted_endpoints,3996
cir_top-eco1,exceptions,23
cir_top-eco1,hold_slack_ns,0.126238
cir_top-eco1,max_delays_ns,12.299
cir_top-eco1,period_ns,7.299
cir_top-eco1,power_mw,34.1443
cir_top-eco1,setup_slack_ns,0.182975
cir_top-eco1,synth_cells,59023
cir_top-eco1,timed_endpoints,29836
cir_top-eco1,wire_length_um,4.46577e+06
cir_top-eco2,bench_dropped_beats,0
cir_top-eco2,bench_input_msps,499.25
cir_top-eco2,bench_report_cycles,468
cir_top-eco2,cell_area_um2,1.00444e+06
cir_top-eco2,core_area_um2,2.49319e+06
cir_top-eco2,die_area_um2,2.59009e+06
cir_top-eco2,eco_cells,38
cir_top-eco2,excepted_endpoints,4000
cir_top-eco2,exceptions,23
cir_top-eco2,hold_slack_ns,0.126204
cir_top-eco2,max_delays_ns,12.299
cir_top-eco2,period_ns,7.299
cir_top-eco2,power_mw,34.1435
cir_top-eco2,setup_slack_ns,0.181059
cir_top-eco2,synth_cells,59324
cir_top-eco2,timed_endpoints,29851
cir_top-eco2,wire_length_um,4.47047e+06
