name,figure,value
melaleuca_ipt,bench_event_cycles,40
melaleuca_ipt,bench_latency_cycles,65
melaleuca_ipt,cell_area_um2,10828.6
melaleuca_ipt,core_area_um2,31353.7
melaleuca_ipt,die_area_um2,32912.3
melaleuca_ipt,excepted_endpoints,1008
melaleuca_ipt,exceptions,12
melaleuca_ipt,hold_slack_ns,0.002397
melaleuca_ipt,max_delays_ns,0.943
melaleuca_ipt,period_ns,0.943
melaleuca_ipt,power_mw,34.5174
melaleuca_ipt,setup_slack_ns,0.00546
melaleuca_ipt,synth_cells,66334
melaleuca_ipt,timed_endpoints,38174
melaleuca_ipt,wire_length_um,523607
melaleuca_ipt_eco,bench_event_cycles,40
melaleuca_ipt_eco,bench_latency_cycles,65
melaleuca_ipt_eco,cell_area_um2,10838.8
melaleuca_ipt_eco,core_area_um2,31353.7
melaleuca_ipt_eco,die_area_um2,32912.3
melaleuca_ipt_eco,excepted_endpoints,1008
melaleuca_ipt_eco,exceptions,12
melaleuca_ipt_eco,hold_slack_ns,0.002454
melaleuca_ipt_eco,max_delays_ns,0.943
melaleuca_ipt_eco,period_ns,0.943
melaleuca_ipt_eco,power_mw,34.5176
melaleuca_ipt_eco,setup_slack_ns,0.00546
melaleuca_ipt_eco,synth_cells,66471
melaleuca_ipt_eco,timed_endpoints,38174
melaleuca_ipt_eco,wire_length_um,524201
