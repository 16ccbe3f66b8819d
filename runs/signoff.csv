name,figure,value
veena_ppe,bench_cycles,10287
veena_ppe,bench_cycles_per_page,158.5
veena_ppe,cell_area_um2,14137
veena_ppe,core_area_um2,31931.4
veena_ppe,die_area_um2,33592.3
veena_ppe,excepted_endpoints,719
veena_ppe,exceptions,17
veena_ppe,hold_slack_ns,0.005223
veena_ppe,max_delays_ns,1
veena_ppe,period_ns,1
veena_ppe,power_mw,127.574
veena_ppe,setup_slack_ns,0.075395
veena_ppe,synth_cells,81593
veena_ppe,timed_endpoints,77371
veena_ppe,wire_length_um,588938
