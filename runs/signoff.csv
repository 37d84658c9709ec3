name,figure,value
btc_engine,bench_block_cycles,2329
btc_engine,bench_cycles,28592
btc_engine,bench_half_iteration_cycles,290
btc_engine,cell_area_um2,8959.41
btc_engine,core_area_um2,27433.7
btc_engine,die_area_um2,28156.9
btc_engine,excepted_endpoints,0
btc_engine,exceptions,2
btc_engine,hold_slack_ns,0.005854
btc_engine,period_ns,0.909
btc_engine,power_mw,61.5461
btc_engine,setup_slack_ns,0.00812
btc_engine,synth_cells,59355
btc_engine,timed_endpoints,36582
btc_engine,wire_length_um,530170
btc_top,bench_cycles_per_frame,1164.5
btc_top,bench_first_frame_latency_cycles,6657
btc_top,bench_full_store_sof_offers,6
btc_top,bench_idle_frame_latency_cycles,5133
btc_top,cell_area_um2,6886.64
btc_top,core_area_um2,171321
btc_top,die_area_um2,173558
btc_top,excepted_endpoints,1352
btc_top,exceptions,14
btc_top,hold_slack_ns,-0.033202
btc_top,max_delays_ns,0.909
btc_top,period_ns,0.909
btc_top,power_mw,45.7962
btc_top,setup_slack_ns,-0.080736
btc_top,synth_cells,35489
btc_top,timed_endpoints,41002
btc_top,wire_length_um,617558
