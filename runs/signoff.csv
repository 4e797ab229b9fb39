name,figure,value
epc_engine,bench_cycles,2277
epc_engine,bench_sustained_pct,61.98
epc_engine,cell_area_um2,11598
epc_engine,core_area_um2,39366
epc_engine,die_area_um2,40422.8
epc_engine,excepted_endpoints,4608
epc_engine,exceptions,18
epc_engine,hold_slack_ns,0.013275
epc_engine,max_delays_ns,14.714
epc_engine,period_ns,0.714
epc_engine,power_mw,70.984
epc_engine,setup_slack_ns,0.024006
epc_engine,synth_cells,61294
epc_engine,timed_endpoints,62369
epc_engine,wire_length_um,827186
epc_engine_eco,bench_cycles,2277
epc_engine_eco,bench_sustained_pct,61.98
epc_engine_eco,cell_area_um2,11726.6
epc_engine_eco,core_area_um2,39366
epc_engine_eco,die_area_um2,40422.8
epc_engine_eco,excepted_endpoints,4614
epc_engine_eco,exceptions,18
epc_engine_eco,hold_slack_ns,0.01268
epc_engine_eco,max_delays_ns,14.714
epc_engine_eco,period_ns,0.714
epc_engine_eco,power_mw,71.1524
epc_engine_eco,setup_slack_ns,0.024006
epc_engine_eco,synth_cells,60803
epc_engine_eco,timed_endpoints,62514
epc_engine_eco,wire_length_um,830564
epc_engine_grade1500,bench_cycles,2273
epc_engine_grade1500,bench_sustained_pct,77.61
epc_engine_grade1500,cell_area_um2,10439.5
epc_engine_grade1500,core_area_um2,37294.5
epc_engine_grade1500,die_area_um2,38323.2
epc_engine_grade1500,excepted_endpoints,4442
epc_engine_grade1500,exceptions,18
epc_engine_grade1500,hold_slack_ns,0.01393
epc_engine_grade1500,max_delays_ns,14.666
epc_engine_grade1500,period_ns,0.666
epc_engine_grade1500,power_mw,76.1022
epc_engine_grade1500,setup_slack_ns,0.015593
epc_engine_grade1500,synth_cells,53657
epc_engine_grade1500,timed_endpoints,57065
epc_engine_grade1500,wire_length_um,742455
epc_engine_lanes8,bench_cycles,2312
epc_engine_lanes8,bench_sustained_pct,76.3
epc_engine_lanes8,cell_area_um2,10193.9
epc_engine_lanes8,core_area_um2,37039.5
epc_engine_lanes8,die_area_um2,38064.7
epc_engine_lanes8,excepted_endpoints,4442
epc_engine_lanes8,exceptions,18
epc_engine_lanes8,hold_slack_ns,0.012129
epc_engine_lanes8,max_delays_ns,14.714
epc_engine_lanes8,period_ns,0.714
epc_engine_lanes8,power_mw,67.7259
epc_engine_lanes8,setup_slack_ns,0.022619
epc_engine_lanes8,synth_cells,51946
epc_engine_lanes8,timed_endpoints,57065
epc_engine_lanes8,wire_length_um,717843
epc_engine_low_power,bench_cycles,2273
epc_engine_low_power,bench_sustained_pct,77.61
epc_engine_low_power,cell_area_um2,10413.1
epc_engine_low_power,core_area_um2,37294.5
epc_engine_low_power,die_area_um2,38323.2
epc_engine_low_power,excepted_endpoints,4486
epc_engine_low_power,exceptions,18
epc_engine_low_power,hold_slack_ns,0.012455
epc_engine_low_power,max_delays_ns,14.666
epc_engine_low_power,period_ns,0.666
epc_engine_low_power,power_mw,72.6191
epc_engine_low_power,setup_slack_ns,0.017615
epc_engine_low_power,synth_cells,52878
epc_engine_low_power,timed_endpoints,56005
epc_engine_low_power,wire_length_um,733421
epc_engine_resets,bench_cycles,2273
epc_engine_resets,bench_sustained_pct,77.61
epc_engine_resets,cell_area_um2,10670
epc_engine_resets,core_area_um2,37294.5
epc_engine_resets,die_area_um2,38323.2
epc_engine_resets,excepted_endpoints,4493
epc_engine_resets,exceptions,20
epc_engine_resets,hold_slack_ns,0.012455
epc_engine_resets,max_delays_ns,14.666
epc_engine_resets,period_ns,0.666
epc_engine_resets,power_mw,72.6337
epc_engine_resets,setup_slack_ns,0.018335
epc_engine_resets,synth_cells,52600
epc_engine_resets,timed_endpoints,56007
epc_engine_resets,wire_length_um,736035
epc_engine_spares,bench_cycles,2273
epc_engine_spares,bench_sustained_pct,77.61
epc_engine_spares,cell_area_um2,10670
epc_engine_spares,core_area_um2,37294.5
epc_engine_spares,die_area_um2,38323.2
epc_engine_spares,excepted_endpoints,4486
epc_engine_spares,exceptions,18
epc_engine_spares,hold_slack_ns,0.012455
epc_engine_spares,max_delays_ns,14.666
epc_engine_spares,period_ns,0.666
epc_engine_spares,power_mw,72.6308
epc_engine_spares,setup_slack_ns,0.018354
epc_engine_spares,synth_cells,52878
epc_engine_spares,timed_endpoints,56005
epc_engine_spares,wire_length_um,735503
