name,figure,value
melaleuca_ipt,bench_event_cycles,40
melaleuca_ipt,bench_latency_cycles,65
melaleuca_ipt,cell_area_um2,10796.2
melaleuca_ipt,core_area_um2,31353.7
melaleuca_ipt,die_area_um2,32912.3
melaleuca_ipt,excepted_endpoints,1008
melaleuca_ipt,exceptions,12
melaleuca_ipt,hold_slack_ns,0.00242
melaleuca_ipt,max_delays_ns,0.943
melaleuca_ipt,period_ns,0.943
melaleuca_ipt,power_mw,34.5813
melaleuca_ipt,setup_slack_ns,0.002475
melaleuca_ipt,synth_cells,66378
melaleuca_ipt,timed_endpoints,38174
melaleuca_ipt,wire_length_um,523458
