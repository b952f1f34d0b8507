name,figure,value
cxl_txll,bench_cycles,4366
cxl_txll,bench_flit_latency_cycles,6
cxl_txll,bench_flits_per_kcycle,1000
cxl_txll,bench_replay_latency_cycles,6
cxl_txll,bench_workload_end_ns,4103
cxl_txll,bench_workload_start_ns,335
cxl_txll,cell_area_um2,7172.89
cxl_txll,core_area_um2,33442.8
cxl_txll,die_area_um2,35540.7
cxl_txll,excepted_endpoints,168
cxl_txll,exceptions,14
cxl_txll,hold_slack_ns,0.002568
cxl_txll,max_delays_ns,15.941
cxl_txll,period_ns,0.941
cxl_txll,power_mw,65.1011
cxl_txll,setup_slack_ns,0.003969
cxl_txll,synth_cells,33579
cxl_txll,timed_endpoints,40140
cxl_txll,wire_length_um,434255
