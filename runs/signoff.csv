name,figure,value
tsb_part,bench_cycles,5585
tsb_part,bench_lsu_read_latency,6
tsb_part,bench_mixed_returns_per_kcycle,213
tsb_part,bench_returns_per_kcycle,1000
tsb_part,bench_sustained_returns_per_kcycle,472
tsb_part,cell_area_um2,3864.9
tsb_part,core_area_um2,15421
tsb_part,die_area_um2,15962.2
tsb_part,excepted_endpoints,0
tsb_part,exceptions,2
tsb_part,hold_slack_ns,-0.005497
tsb_part,period_ns,0.943
tsb_part,power_mw,74.6102
tsb_part,setup_slack_ns,-0.08377
tsb_part,synth_cells,19051
tsb_part,timed_endpoints,20524
tsb_part,wire_length_um,332823
tsb_top,bench_cycles,5585
tsb_top,bench_error_delay_barrier,4
tsb_top,bench_error_delay_packet,4
tsb_top,bench_error_delay_return,3
tsb_top,bench_errors_lost,25
tsb_top,bench_lsu_max_read_latency,17
tsb_top,bench_lsu_read_latency,6
tsb_top,bench_mixed_returns_per_kcycle,213
tsb_top,bench_pass_lost,7
tsb_top,bench_pass_transfers,2412
tsb_top,bench_returns_per_kcycle,1000
tsb_top,bench_sustained_returns_per_kcycle,472
tsb_top,bench_tile_returns_per_kcycle,1000
tsb_top,bench_tsb_resets,19
tsb_top,cell_area_um2,11194.7
tsb_top,core_area_um2,134627
tsb_top,die_area_um2,136399
tsb_top,excepted_endpoints,8
tsb_top,exceptions,6
tsb_top,hold_slack_ns,-0.111131
tsb_top,max_delays_ns,0.4
tsb_top,period_ns,0.943
tsb_top,power_mw,362.6
tsb_top,setup_slack_ns,-0.358685
tsb_top,synth_cells,35681
tsb_top,timed_endpoints,56376
tsb_top,wire_length_um,2.63752e+06
