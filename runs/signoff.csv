name,figure,value
kamakura_tsu,bench_first_beat_latency_cycles,21
kamakura_tsu,bench_ingress_beats_per_kcycle,1000
kamakura_tsu,bench_load_from_ns,442
kamakura_tsu,bench_load_to_ns,9442
kamakura_tsu,bench_paused_first_beat_latency_cycles,21
kamakura_tsu,bench_record_share_128_bytes,0.501
kamakura_tsu,bench_record_share_140_bytes,0.6
kamakura_tsu,bench_record_share_268_bytes,1
kamakura_tsu,cell_area_um2,17387
kamakura_tsu,core_area_um2,60467.9
kamakura_tsu,die_area_um2,61600.5
kamakura_tsu,excepted_endpoints,420
kamakura_tsu,exceptions,11
kamakura_tsu,hold_slack_ns,0.006147
kamakura_tsu,max_delays_ns,1
kamakura_tsu,period_ns,1
kamakura_tsu,power_mw,81.8136
kamakura_tsu,setup_slack_ns,0.036548
kamakura_tsu,synth_cells,85033
kamakura_tsu,timed_endpoints,157399
kamakura_tsu,wire_length_um,1.1611e+06
