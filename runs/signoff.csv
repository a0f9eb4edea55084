name,figure,value
narthex_seq,bench_jobs_per_kcycle,1000
narthex_seq,bench_llr_latency,3
narthex_seq,bench_release_latency_max,10
narthex_seq,cell_area_um2,10136.8
narthex_seq,core_area_um2,48861.1
narthex_seq,die_area_um2,49030.2
narthex_seq,excepted_endpoints,10760
narthex_seq,exceptions,21
narthex_seq,hold_slack_ns,0.011396
narthex_seq,max_delays_ns,6.176
narthex_seq,period_ns,1.176
narthex_seq,power_mw,114.171
narthex_seq,setup_slack_ns,0.089949
narthex_seq,synth_cells,63930
narthex_seq,timed_endpoints,51100
narthex_seq,wire_length_um,820450
narthex_seq-rehearsal,bench_jobs_per_kcycle,1000
narthex_seq-rehearsal,bench_llr_latency,3
narthex_seq-rehearsal,bench_release_latency_max,10
narthex_seq-rehearsal,cell_area_um2,9961.22
narthex_seq-rehearsal,core_area_um2,48861.1
narthex_seq-rehearsal,die_area_um2,49030.2
narthex_seq-rehearsal,excepted_endpoints,10762
narthex_seq-rehearsal,exceptions,21
narthex_seq-rehearsal,hold_slack_ns,0.011056
narthex_seq-rehearsal,max_delays_ns,6.176
narthex_seq-rehearsal,period_ns,1.176
narthex_seq-rehearsal,power_mw,114.085
narthex_seq-rehearsal,setup_slack_ns,0.088953
narthex_seq-rehearsal,synth_cells,63739
narthex_seq-rehearsal,timed_endpoints,51104
narthex_seq-rehearsal,wire_length_um,823542
narthex_seq_950,bench_jobs_per_kcycle,1000
narthex_seq_950,bench_llr_latency,3
narthex_seq_950,bench_release_latency_max,10
narthex_seq_950,cell_area_um2,10136.8
narthex_seq_950,core_area_um2,48861.1
narthex_seq_950,die_area_um2,49030.2
narthex_seq_950,excepted_endpoints,10760
narthex_seq_950,exceptions,21
narthex_seq_950,hold_slack_ns,0.011396
narthex_seq_950,max_delays_ns,6.052
narthex_seq_950,period_ns,1.052
narthex_seq_950,power_mw,127.376
narthex_seq_950,setup_slack_ns,0.027949
narthex_seq_950,synth_cells,63930
narthex_seq_950,timed_endpoints,51100
narthex_seq_950,wire_length_um,820450
narthex_seq_950-rehearsal,bench_jobs_per_kcycle,1000
narthex_seq_950-rehearsal,bench_llr_latency,3
narthex_seq_950-rehearsal,bench_release_latency_max,10
narthex_seq_950-rehearsal,cell_area_um2,9961.22
narthex_seq_950-rehearsal,core_area_um2,48861.1
narthex_seq_950-rehearsal,die_area_um2,49030.2
narthex_seq_950-rehearsal,excepted_endpoints,10762
narthex_seq_950-rehearsal,exceptions,21
narthex_seq_950-rehearsal,hold_slack_ns,0.011056
narthex_seq_950-rehearsal,max_delays_ns,6.052
narthex_seq_950-rehearsal,period_ns,1.052
narthex_seq_950-rehearsal,power_mw,127.274
narthex_seq_950-rehearsal,setup_slack_ns,0.026953
narthex_seq_950-rehearsal,synth_cells,63739
narthex_seq_950-rehearsal,timed_endpoints,51104
narthex_seq_950-rehearsal,wire_length_um,823542
