name,figure,value
scd,bench_latency_cycles,23
scd,bench_line_cycles,512
scd,bench_sweep_cycles,727
scd,bench_sweep_end_ns,874803
scd,bench_sweep_start_ns,870656
scd,cell_area_um2,345478
scd,core_area_um2,1.33152e+07
scd,die_area_um2,1.39189e+07
scd,excepted_endpoints,1012
scd,exceptions,13
scd,hold_slack_ns,0.070666
scd,max_delays_ns,164.999
scd,period_ns,8.333
scd,power_mw,402.973
scd,setup_slack_ns,0.255569
scd,synth_cells,7296
scd,timed_endpoints,22576
scd,wire_length_um,2.83583e+06
scd_eco1,bench_latency_cycles,23
scd_eco1,bench_line_cycles,512
scd_eco1,bench_sweep_cycles,727
scd_eco1,bench_sweep_end_ns,874803
scd_eco1,bench_sweep_start_ns,870656
scd_eco1,cell_area_um2,347855
scd_eco1,core_area_um2,1.33152e+07
scd_eco1,die_area_um2,1.39189e+07
scd_eco1,excepted_endpoints,1012
scd_eco1,exceptions,13
scd_eco1,hold_slack_ns,0.049521
scd_eco1,max_delays_ns,164.999
scd_eco1,period_ns,8.333
scd_eco1,power_mw,404.46
scd_eco1,setup_slack_ns,0.250823
scd_eco1,synth_cells,7296
scd_eco1,timed_endpoints,22640
scd_eco1,wire_length_um,2.83875e+06
scd_eco2,bench_latency_cycles,23
scd_eco2,bench_line_cycles,512
scd_eco2,bench_sweep_cycles,727
scd_eco2,bench_sweep_end_ns,874803
scd_eco2,bench_sweep_start_ns,870656
scd_eco2,cell_area_um2,347855
scd_eco2,core_area_um2,1.33152e+07
scd_eco2,die_area_um2,1.39189e+07
scd_eco2,excepted_endpoints,1012
scd_eco2,exceptions,13
scd_eco2,hold_slack_ns,0.04952
scd_eco2,max_delays_ns,164.999
scd_eco2,period_ns,8.333
scd_eco2,power_mw,404.469
scd_eco2,setup_slack_ns,0.250822
scd_eco2,synth_cells,7307
scd_eco2,timed_endpoints,22640
scd_eco2,wire_length_um,2.84065e+06
scd_eco3,bench_latency_cycles,23
scd_eco3,bench_line_cycles,512
scd_eco3,bench_sweep_cycles,727
scd_eco3,bench_sweep_end_ns,874820
scd_eco3,bench_sweep_start_ns,870673
scd_eco3,cell_area_um2,428766
scd_eco3,core_area_um2,1.33152e+07
scd_eco3,die_area_um2,1.39189e+07
scd_eco3,excepted_endpoints,966
scd_eco3,exceptions,13
scd_eco3,hold_slack_ns,0.053849
scd_eco3,max_delays_ns,164.999
scd_eco3,period_ns,8.333
scd_eco3,power_mw,406.781
scd_eco3,setup_slack_ns,0.030093
scd_eco3,synth_cells,9521
scd_eco3,timed_endpoints,27279
scd_eco3,wire_length_um,3.28926e+06
scd_strip,bench_latency_cycles,23
scd_strip,bench_line_cycles,512
scd_strip,bench_sweep_cycles,727
scd_strip,bench_sweep_end_ns,874803
scd_strip,bench_sweep_start_ns,870656
scd_strip,cell_area_um2,939168
scd_strip,core_area_um2,2.7262e+06
scd_strip,die_area_um2,2.76564e+06
scd_strip,excepted_endpoints,0
scd_strip,exceptions,2
scd_strip,hold_slack_ns,0.049463
scd_strip,period_ns,8.333
scd_strip,power_mw,95.1806
scd_strip,setup_slack_ns,0.013084
scd_strip,synth_cells,35836
scd_strip,timed_endpoints,52795
scd_strip,wire_length_um,4.21957e+06
scd_strip_eco1,bench_latency_cycles,23
scd_strip_eco1,bench_line_cycles,512
scd_strip_eco1,bench_sweep_cycles,727
scd_strip_eco1,bench_sweep_end_ns,874803
scd_strip_eco1,bench_sweep_start_ns,870656
scd_strip_eco1,cell_area_um2,944344
scd_strip_eco1,core_area_um2,2.7262e+06
scd_strip_eco1,die_area_um2,2.76564e+06
scd_strip_eco1,excepted_endpoints,0
scd_strip_eco1,exceptions,2
scd_strip_eco1,hold_slack_ns,0.049329
scd_strip_eco1,period_ns,8.333
scd_strip_eco1,power_mw,95.5137
scd_strip_eco1,setup_slack_ns,0.01036
scd_strip_eco1,synth_cells,36045
scd_strip_eco1,timed_endpoints,52974
scd_strip_eco1,wire_length_um,4.2426e+06
scd_strip_eco2,bench_latency_cycles,23
scd_strip_eco2,bench_line_cycles,512
scd_strip_eco2,bench_sweep_cycles,727
scd_strip_eco2,bench_sweep_end_ns,874803
scd_strip_eco2,bench_sweep_start_ns,870656
scd_strip_eco2,cell_area_um2,944344
scd_strip_eco2,core_area_um2,2.7262e+06
scd_strip_eco2,die_area_um2,2.76564e+06
scd_strip_eco2,excepted_endpoints,0
scd_strip_eco2,exceptions,2
scd_strip_eco2,hold_slack_ns,0.049329
scd_strip_eco2,period_ns,8.333
scd_strip_eco2,power_mw,95.515
scd_strip_eco2,setup_slack_ns,0.01036
scd_strip_eco2,synth_cells,36050
scd_strip_eco2,timed_endpoints,52974
scd_strip_eco2,wire_length_um,4.24273e+06
scd_strip_eco3,bench_latency_cycles,23
scd_strip_eco3,bench_line_cycles,512
scd_strip_eco3,bench_sweep_cycles,727
scd_strip_eco3,bench_sweep_end_ns,874820
scd_strip_eco3,bench_sweep_start_ns,870673
scd_strip_eco3,cell_area_um2,944344
scd_strip_eco3,core_area_um2,2.7262e+06
scd_strip_eco3,die_area_um2,2.76564e+06
scd_strip_eco3,excepted_endpoints,0
scd_strip_eco3,exceptions,2
scd_strip_eco3,hold_slack_ns,0.049329
scd_strip_eco3,period_ns,8.333
scd_strip_eco3,power_mw,95.5202
scd_strip_eco3,setup_slack_ns,0.01036
scd_strip_eco3,synth_cells,36050
scd_strip_eco3,timed_endpoints,52974
scd_strip_eco3,wire_length_um,4.24273e+06
scd_strip_l2,bench_latency_cycles,23
scd_strip_l2,bench_line_cycles,512
scd_strip_l2,bench_sweep_cycles,4317
scd_strip_l2,bench_sweep_end_ns,879086
scd_strip_l2,bench_sweep_start_ns,874939
scd_strip_l2,cell_area_um2,893149
scd_strip_l2,core_area_um2,2.7262e+06
scd_strip_l2,die_area_um2,2.76564e+06
scd_strip_l2,excepted_endpoints,0
scd_strip_l2,exceptions,2
scd_strip_l2,hold_slack_ns,0.050917
scd_strip_l2,period_ns,8.333
scd_strip_l2,power_mw,57.1225
scd_strip_l2,setup_slack_ns,0.052328
scd_strip_l2,synth_cells,33506
scd_strip_l2,timed_endpoints,50149
scd_strip_l2,wire_length_um,4.0508e+06
