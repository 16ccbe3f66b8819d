name,figure,value
veena_ppe,bench_cycles,9982
veena_ppe,bench_cycles_per_page,155.2
veena_ppe,bench_order_cycles_per_page,157.7
veena_ppe,bench_raw_cycles_per_page,158.4
veena_ppe,cell_area_um2,13765.5
veena_ppe,core_area_um2,30848.9
veena_ppe,die_area_um2,32481.9
veena_ppe,excepted_endpoints,719
veena_ppe,exceptions,17
veena_ppe,hold_slack_ns,0.005961
veena_ppe,max_delays_ns,1
veena_ppe,period_ns,1
veena_ppe,power_mw,128.314
veena_ppe,setup_slack_ns,0.052889
veena_ppe,synth_cells,80727
veena_ppe,timed_endpoints,77631
veena_ppe,wire_length_um,592496
veena_ppe_ddr4800,bench_cycles,9706
veena_ppe_ddr4800,bench_cycles_per_page,152.7
veena_ppe_ddr4800,bench_order_cycles_per_page,156.9
veena_ppe_ddr4800,bench_raw_cycles_per_page,144.2
veena_ppe_ddr4800,cell_area_um2,14313.2
veena_ppe_ddr4800,core_area_um2,30848.9
veena_ppe_ddr4800,die_area_um2,32481.9
veena_ppe_ddr4800,excepted_endpoints,721
veena_ppe_ddr4800,exceptions,17
veena_ppe_ddr4800,hold_slack_ns,0.006209
veena_ppe_ddr4800,max_delays_ns,1
veena_ppe_ddr4800,period_ns,0.833
veena_ppe_ddr4800,power_mw,154.703
veena_ppe_ddr4800,setup_slack_ns,0.035116
veena_ppe_ddr4800,synth_cells,84570
veena_ppe_ddr4800,timed_endpoints,77718
veena_ppe_ddr4800,wire_length_um,621495
veena_ppe_ddr4800_eco,bench_cycles,9706
veena_ppe_ddr4800_eco,bench_cycles_per_page,152.7
veena_ppe_ddr4800_eco,bench_order_cycles_per_page,156.9
veena_ppe_ddr4800_eco,bench_raw_cycles_per_page,144.2
veena_ppe_ddr4800_eco,cell_area_um2,14333.9
veena_ppe_ddr4800_eco,core_area_um2,30848.9
veena_ppe_ddr4800_eco,die_area_um2,32481.9
veena_ppe_ddr4800_eco,excepted_endpoints,721
veena_ppe_ddr4800_eco,exceptions,17
veena_ppe_ddr4800_eco,hold_slack_ns,0.006702
veena_ppe_ddr4800_eco,max_delays_ns,1
veena_ppe_ddr4800_eco,period_ns,0.833
veena_ppe_ddr4800_eco,power_mw,154.855
veena_ppe_ddr4800_eco,setup_slack_ns,0.035116
veena_ppe_ddr4800_eco,synth_cells,84570
veena_ppe_ddr4800_eco,timed_endpoints,77718
veena_ppe_ddr4800_eco,wire_length_um,630323
veena_ppe_eco,bench_cycles,9982
veena_ppe_eco,bench_cycles_per_page,155.2
veena_ppe_eco,bench_order_cycles_per_page,157.7
veena_ppe_eco,bench_raw_cycles_per_page,158.4
veena_ppe_eco,cell_area_um2,13785.4
veena_ppe_eco,core_area_um2,30848.9
veena_ppe_eco,die_area_um2,32481.9
veena_ppe_eco,excepted_endpoints,719
veena_ppe_eco,exceptions,17
veena_ppe_eco,hold_slack_ns,0.006424
veena_ppe_eco,max_delays_ns,1
veena_ppe_eco,period_ns,1
veena_ppe_eco,power_mw,128.432
veena_ppe_eco,setup_slack_ns,0.052775
veena_ppe_eco,synth_cells,80727
veena_ppe_eco,timed_endpoints,77631
veena_ppe_eco,wire_length_um,601146
veena_ppe_metal_eco,bench_cycles,9982
veena_ppe_metal_eco,bench_cycles_per_page,155.2
veena_ppe_metal_eco,bench_order_cycles_per_page,157.7
veena_ppe_metal_eco,bench_raw_cycles_per_page,158.4
veena_ppe_metal_eco,cell_area_um2,13765.5
veena_ppe_metal_eco,core_area_um2,30848.9
veena_ppe_metal_eco,die_area_um2,32481.9
veena_ppe_metal_eco,excepted_endpoints,863
veena_ppe_metal_eco,exceptions,17
veena_ppe_metal_eco,hold_slack_ns,0.006536
veena_ppe_metal_eco,max_delays_ns,1
veena_ppe_metal_eco,period_ns,1
veena_ppe_metal_eco,power_mw,128.315
veena_ppe_metal_eco,setup_slack_ns,0.052889
veena_ppe_metal_eco,synth_cells,80751
veena_ppe_metal_eco,timed_endpoints,77635
veena_ppe_metal_eco,wire_length_um,593018
