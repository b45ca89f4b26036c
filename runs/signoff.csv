name,figure,value
cir_top-base,bench_dropped_beats,0
cir_top-base,bench_input_msps,499.25
cir_top-base,bench_report_cycles,468
cir_top-base,cell_area_um2,1.01216e+06
cir_top-base,core_area_um2,2.49319e+06
cir_top-base,die_area_um2,2.59009e+06
cir_top-base,excepted_endpoints,38480
cir_top-base,exceptions,23
cir_top-base,hold_slack_ns,0.023517
cir_top-base,max_delays_ns,51.099
cir_top-base,period_ns,7.299
cir_top-base,power_mw,20.3894
cir_top-base,setup_slack_ns,0.085891
cir_top-base,synth_cells,56418
cir_top-base,timed_endpoints,36263
cir_top-base,wire_length_um,4.63622e+06
cir_top-eco1,bench_dropped_beats,0
cir_top-eco1,bench_input_msps,499.25
cir_top-eco1,bench_report_cycles,464
cir_top-eco1,cell_area_um2,1.01216e+06
cir_top-eco1,core_area_um2,2.49319e+06
cir_top-eco1,die_area_um2,2.59009e+06
cir_top-eco1,eco_cells,0
cir_top-eco1,excepted_endpoints,38480
cir_top-eco1,exceptions,23
cir_top-eco1,hold_slack_ns,0.023504
cir_top-eco1,max_delays_ns,51.099
cir_top-eco1,period_ns,7.299
cir_top-eco1,power_mw,20.3619
cir_top-eco1,setup_slack_ns,0.08509
cir_top-eco1,synth_cells,56773
cir_top-eco1,timed_endpoints,36263
cir_top-eco1,wire_length_um,4.64311e+06
cir_top-eco2,bench_dropped_beats,0
cir_top-eco2,bench_input_msps,499.25
cir_top-eco2,bench_report_cycles,468
cir_top-eco2,cell_area_um2,1.01257e+06
cir_top-eco2,core_area_um2,2.49319e+06
cir_top-eco2,die_area_um2,2.59009e+06
cir_top-eco2,eco_cells,41
cir_top-eco2,excepted_endpoints,38484
cir_top-eco2,exceptions,23
cir_top-eco2,hold_slack_ns,0.022867
cir_top-eco2,max_delays_ns,51.099
cir_top-eco2,period_ns,7.299
cir_top-eco2,power_mw,20.4024
cir_top-eco2,setup_slack_ns,0.084317
cir_top-eco2,synth_cells,55890
cir_top-eco2,timed_endpoints,36278
cir_top-eco2,wire_length_um,4.65047e+06
