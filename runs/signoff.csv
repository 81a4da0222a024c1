name,figure,value
gemv,bench_cycles_per_row,9.94
gemv,bench_idle_end_ns,11187
gemv,bench_idle_start_ns,9401
gemv,bench_load_end_ns,9320
gemv,bench_load_start_ns,647
gemv,cell_area_um2,8088.44
gemv,core_area_um2,21747.6
gemv,die_area_um2,23051.4
gemv,excepted_endpoints,0
gemv,exceptions,1
gemv,hold_slack_ns,0.010466
gemv,period_ns,0.893
gemv,power_mw,56.1751
gemv,setup_slack_ns,0.014315
gemv,synth_cells,38143
gemv,timed_endpoints,49305
gemv,wire_length_um,574485
gemv_b,bench_cycles_per_row,9.94
gemv_b,bench_idle_end_ns,11187
gemv_b,bench_idle_start_ns,9401
gemv_b,bench_load_end_ns,9320
gemv_b,bench_load_start_ns,647
gemv_b,cell_area_um2,8264.45
gemv_b,core_area_um2,21747.6
gemv_b,die_area_um2,23051.4
gemv_b,excepted_endpoints,0
gemv_b,exceptions,1
gemv_b,hold_slack_ns,0.01001
gemv_b,period_ns,0.893
gemv_b,power_mw,56.8756
gemv_b,setup_slack_ns,0.020561
gemv_b,synth_cells,38375
gemv_b,timed_endpoints,49571
gemv_b,wire_length_um,576372
gemv_b_eco2,bench_cycles_per_row,9.94
gemv_b_eco2,bench_idle_end_ns,11187
gemv_b_eco2,bench_idle_start_ns,9401
gemv_b_eco2,bench_load_end_ns,9320
gemv_b_eco2,bench_load_start_ns,647
gemv_b_eco2,cell_area_um2,8264.45
gemv_b_eco2,core_area_um2,21747.6
gemv_b_eco2,die_area_um2,23051.4
gemv_b_eco2,excepted_endpoints,0
gemv_b_eco2,exceptions,1
gemv_b_eco2,hold_slack_ns,0.01001
gemv_b_eco2,period_ns,0.893
gemv_b_eco2,power_mw,56.8775
gemv_b_eco2,setup_slack_ns,0.02056
gemv_b_eco2,synth_cells,38150
gemv_b_eco2,timed_endpoints,49573
gemv_b_eco2,wire_length_um,576465
gemv_b_metal,bench_cycles_per_row,9.94
gemv_b_metal,bench_idle_end_ns,11187
gemv_b_metal,bench_idle_start_ns,9401
gemv_b_metal,bench_load_end_ns,9320
gemv_b_metal,bench_load_start_ns,647
gemv_b_metal,cell_area_um2,8264.45
gemv_b_metal,core_area_um2,21747.6
gemv_b_metal,die_area_um2,23051.4
gemv_b_metal,excepted_endpoints,0
gemv_b_metal,exceptions,1
gemv_b_metal,hold_slack_ns,0.01001
gemv_b_metal,period_ns,0.893
gemv_b_metal,power_mw,56.8761
gemv_b_metal,setup_slack_ns,0.02056
gemv_b_metal,synth_cells,38375
gemv_b_metal,timed_endpoints,49571
gemv_b_metal,wire_length_um,576378
gemv_compact,bench_cycles_per_row,9.94
gemv_compact,bench_idle_end_ns,11187
gemv_compact,bench_idle_start_ns,9401
gemv_compact,bench_load_end_ns,9320
gemv_compact,bench_load_start_ns,647
gemv_compact,cell_area_um2,8299.43
gemv_compact,core_area_um2,17198.5
gemv_compact,die_area_um2,18360
gemv_compact,excepted_endpoints,0
gemv_compact,exceptions,1
gemv_compact,hold_slack_ns,0.014614
gemv_compact,period_ns,0.893
gemv_compact,power_mw,56.6501
gemv_compact,setup_slack_ns,0.019736
gemv_compact,synth_cells,38150
gemv_compact,timed_endpoints,49531
gemv_compact,wire_length_um,560848
gemv_compact_lp,bench_cycles_per_row,9.94
gemv_compact_lp,bench_idle_end_ns,11187
gemv_compact_lp,bench_idle_start_ns,9401
gemv_compact_lp,bench_load_end_ns,9320
gemv_compact_lp,bench_load_start_ns,647
gemv_compact_lp,cell_area_um2,8132.55
gemv_compact_lp,core_area_um2,17198.5
gemv_compact_lp,die_area_um2,18360
gemv_compact_lp,excepted_endpoints,0
gemv_compact_lp,exceptions,1
gemv_compact_lp,hold_slack_ns,0.01563
gemv_compact_lp,period_ns,0.893
gemv_compact_lp,power_mw,47.7867
gemv_compact_lp,setup_slack_ns,0.031732
gemv_compact_lp,synth_cells,38448
gemv_compact_lp,timed_endpoints,49561
gemv_compact_lp,wire_length_um,563287
gemv_eco1,bench_cycles_per_row,9.94
gemv_eco1,bench_idle_end_ns,11187
gemv_eco1,bench_idle_start_ns,9401
gemv_eco1,bench_load_end_ns,9320
gemv_eco1,bench_load_start_ns,647
gemv_eco1,cell_area_um2,8096.07
gemv_eco1,core_area_um2,21747.6
gemv_eco1,die_area_um2,23051.4
gemv_eco1,excepted_endpoints,0
gemv_eco1,exceptions,1
gemv_eco1,hold_slack_ns,0.010464
gemv_eco1,period_ns,0.893
gemv_eco1,power_mw,56.1788
gemv_eco1,setup_slack_ns,0.01284
gemv_eco1,synth_cells,38375
gemv_eco1,timed_endpoints,49307
gemv_eco1,wire_length_um,574973
gemv_fast,bench_cycles_per_row,9.94
gemv_fast,bench_idle_end_ns,10435
gemv_fast,bench_idle_start_ns,8769
gemv_fast,bench_load_end_ns,8694
gemv_fast,bench_load_start_ns,603
gemv_fast,cell_area_um2,8005.83
gemv_fast,core_area_um2,21747.6
gemv_fast,die_area_um2,23051.4
gemv_fast,excepted_endpoints,0
gemv_fast,exceptions,1
gemv_fast,hold_slack_ns,0.012636
gemv_fast,period_ns,0.833
gemv_fast,power_mw,60.1109
gemv_fast,setup_slack_ns,0.029421
gemv_fast,synth_cells,38562
gemv_fast,timed_endpoints,49305
gemv_fast,wire_length_um,571872
gemv_ras,bench_cycles_per_row,9.94
gemv_ras,bench_idle_end_ns,11187
gemv_ras,bench_idle_start_ns,9401
gemv_ras,bench_load_end_ns,9320
gemv_ras,bench_load_start_ns,647
gemv_ras,cell_area_um2,8258.14
gemv_ras,core_area_um2,17198.5
gemv_ras,die_area_um2,18360
gemv_ras,excepted_endpoints,0
gemv_ras,exceptions,1
gemv_ras,hold_slack_ns,0.015286
gemv_ras,period_ns,0.893
gemv_ras,power_mw,48.1291
gemv_ras,setup_slack_ns,0.012467
gemv_ras,synth_cells,39090
gemv_ras,timed_endpoints,49922
gemv_ras,wire_length_um,574841
