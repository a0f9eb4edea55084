name,figure,value
narthex_seq,bench_jobs_per_kcycle,1000
narthex_seq,bench_llr_latency,3
narthex_seq,bench_release_latency_max,10
narthex_seq,cell_area_um2,9864.42
narthex_seq,core_area_um2,49030.2
narthex_seq,die_area_um2,49030.2
narthex_seq,excepted_endpoints,10726
narthex_seq,exceptions,21
narthex_seq,hold_slack_ns,0.010988
narthex_seq,max_delays_ns,6.176
narthex_seq,period_ns,1.176
narthex_seq,power_mw,114.016
narthex_seq,setup_slack_ns,0.036753
narthex_seq,synth_cells,64015
narthex_seq,timed_endpoints,51032
narthex_seq,wire_length_um,804283
