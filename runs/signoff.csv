name,figure,value
tsb_part,bench_cycles,5553
tsb_part,bench_lsu_read_latency,6
tsb_part,bench_mixed_returns_per_kcycle,213
tsb_part,bench_returns_per_kcycle,1000
tsb_part,bench_sustained_returns_per_kcycle,472
tsb_part,cell_area_um2,3636.12
tsb_part,core_area_um2,13938.2
tsb_part,die_area_um2,14453.2
tsb_part,excepted_endpoints,0
tsb_part,exceptions,2
tsb_part,hold_slack_ns,-0.016968
tsb_part,period_ns,0.943
tsb_part,power_mw,74.4711
tsb_part,setup_slack_ns,-0.145117
tsb_part,synth_cells,19053
tsb_part,timed_endpoints,20524
tsb_part,wire_length_um,329435
